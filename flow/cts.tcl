source flow/stage.tcl

open_checkpoint 5_dplace
estimate_parasitics -placement

# The kit's fanout limit of 8 binds the clock tree too, so leaves take eight
# sinks at most. The trunk rule is applied below, not by the tree builder.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none

# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_constraints

set trunks [longlife_trunk_rule]
repair_clock_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
check_placement

set file [open $reports/trunks.rpt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  puts $file "[$net getName] [[$net getNonDefaultRule] getName] [llength [$net getITerms]] pins"
}
close $file

estimate_parasitics -placement
tee -file $reports/cts.skew.rpt {report_clock_skew}
report_timing_summary cts
tee -file $reports/cts.area.rpt {report_design_area}
write_db $build/6_cts.odb
