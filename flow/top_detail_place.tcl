source flow/top_stage.tcl

top_open_checkpoint 4_stitch
estimate_parasitics -placement

# Every switching port gets its own buffer, the link ports' in the margins
# beside them. buffer_ports skips the inputs held by case analysis, which
# switch in the other mode.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer -net_name ${port}_buffered
}

repair_design
repair_tie_fanout -separation 5 [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]/sg13g2_tielo/L_LO

# tie cells shared as in the partition
source flow/ties.tcl
share_tie_cells sg13g2_tiehi L_HI 8 40.0
share_tie_cells sg13g2_tielo L_LO 8 40.0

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
