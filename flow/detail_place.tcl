source flow/stage.tcl

open_checkpoint 4_stitch
estimate_parasitics -placement

# Every switching port gets its own buffer. buffer_ports skips the inputs held
# by case analysis, which switch in the other mode.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# margins, so that no net ends just over the 1.0 ns transition limit
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
optimize_mirroring
tee -file $reports/check_placement.rpt {check_placement -verbose}

global_connect
require_supplies
require_legal_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

estimate_parasitics -placement
report_timing_summary detail_place
tee -file $reports/detail_place.area.rpt {report_design_area}
write_db $build/5_dplace.odb

# Congestion estimate only, the routes are not kept. The adjustments leave
# Metal2 lightly used, which the detailed router needs most.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
tee -file $reports/congestion.rpt {global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_map.rpt}
