source flow/stage.tcl

open_checkpoint 3_pdn

require_legal_macros
require_supplies
require_constrained

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_timing_summary global_place
tee -file $reports/global_place.area.rpt {report_design_area}
require_legal_macros
write_db $build/4_gplace.odb
