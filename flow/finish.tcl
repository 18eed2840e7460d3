source flow/stage.tcl

set ::clock_tree_built 1
open_checkpoint 9_eco

# plain fill only, since the kit's decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
require_supplies
tee -file $reports/final_placement.rpt {check_placement -verbose}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# One extraction at the kit's nominal rules, written again with the
# capacitance unit scaled as sign-off does at slow and fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/6_final.typ.spef
set file [open $build/6_final.typ.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $build/6_final.$corner.spef w]
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "6_final.typ.spef has no *C_UNIT 1 PF line"
  }
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $build/6_final.$corner.spef
}

report_timing_summary final
tee -file $reports/final.skew.rpt {report_clock_skew -digits 3}
tee -file $reports/final.area.rpt {report_design_area}
