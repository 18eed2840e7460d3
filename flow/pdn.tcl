source flow/stage.tcl

open_checkpoint 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Metal1 rails, Metal5 straps across cells and SRAMs, TopMetal1 straps as the
# supply pins. Metal1 and Metal5 both run horizontally, so sparse Metal4 straps
# join them. Without those, pdngen stops with PDN-0179.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -spacing 2.0 -pitch 75.6 -offset 30.0
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 3.28 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4 over the whole
# macro, so the Metal5 straps that cross them take vias down to them.
#
# The core grid's straps stop at this halo. At the rows' own halo of 20 um
# they ended on the outer rail of the rows beside the SRAMs and lost their
# vias to it (PDN-0195), so that rail was fed from one end over 800 um of
# Metal1. A smaller halo here takes the straps across that rail.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -halo {18 18 18 18}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}
write_db $build/3_pdn.odb
