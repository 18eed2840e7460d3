source flow/top_stage.tcl

top_open_checkpoint 3_pdn

require_legal_macros
require_supplies
top_require_constrained

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_timing_summary global_place

# again as sign-off's functional mode sees it, with the test inputs held
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_timing_summary global_place.func
unset_case_analysis [get_ports {scan_en test_mode}]
tee -file $reports/global_place.area.rpt {report_design_area}

# Where each unit's registers went, against the die centre. The crossbar and
# the arbiters belong at the middle of the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set positions [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} continue
  set box [$inst getBBox]
  dict lappend positions $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $middle_x}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $middle_y}]]
}
set file [open $reports/global_place.units.rpt w]
puts $file "unit, registers, then x and y from the die centre in um: median and 10% to 90%"
foreach unit [lsort [dict keys $positions]] {
  set points [dict get $positions $unit]
  set count [llength $points]
  set line [format "%-14s %5d" $unit $count]
  foreach axis {0 1} {
    set values [lsort -real [lmap point $points { lindex $point $axis }]]
    append line [format "  %7.0f (%6.0f to %6.0f)" [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count * 9 / 10}]]]
  }
  puts $file $line
}
close $file

require_legal_macros
write_db $build/4_gplace.odb
