source flow/top_backend.tcl

set ::clock_tree_built 1
top_open_checkpoint 9_eco

global_connect
require_supplies
require_legal_macros
tee -file $reports/final_placement.rpt {check_placement -verbose}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_timing_summary final
tee -file $reports/final.area.rpt {report_design_area}
