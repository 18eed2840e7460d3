source flow/top_stage.tcl

top_open_checkpoint 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The top's own grid: Metal1 rails, TopMetal1 straps over the spine and the
# strips, and TopMetal2 straps across the whole die, which reach the west and
# east edges and are the top's supply pins. The TopMetal2 straps carry the
# partitions' current from the edges, so they are wide. Where the rows of a
# margin fall between two TopMetal1 straps, pdngen adds a pair of its own.
define_pdn_grid -name top -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 3.28 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# The partitions' supply pins are their TopMetal1 straps. The TopMetal2
# straps that cross them take vias down to them, and nothing else is added
# over a partition.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}
write_db $build/3_pdn.odb
