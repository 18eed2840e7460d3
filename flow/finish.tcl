source flow/stage.tcl

set ::clock_tree_built 1
open_checkpoint 8_droute
set block [ord::get_db_block]
set units [$block getDefUnits]

# plain fill only, since the kit's decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
require_supplies
tee -file $reports/final_placement.rpt {check_placement -verbose}

# Every trunk must be drawn on Metal4 and Metal5 at the rule's width. The
# pins of its buffers and gates are on Metal1, so the router reaches them
# through via stacks, with short landing wires on Metal2 and Metal3. Those
# are counted apart as pin access, and must lie within 8 um of the pin.
set rule_width [expr {round(0.40 * $units)}]
set reach [expr {round(8.0 * $units)}]
set file [open $reports/final_trunks.rpt w]
puts $file [format "%-64s %-16s %s" net rule "layer: wire length um, narrowest um"]
set off_rule {}
set access_length 0
set trunks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [longlife_trunk_nets]]
foreach net $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  set lengths {}
  set widths {}
  set access 0
  set wires [odb::dbWirePathItr]
  $wires begin [$net getWire]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$wires getNextPath $path]} {
    while {[$wires getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$layer ni {Metal4 Metal5}} {
        set near 0
        foreach pin $pins {
          if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach
              && [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
            set near 1
            break
          }
        }
        if {$near} {
          incr access $length
          continue
        }
      }
      dict incr lengths $layer $length
      if {![dict exists $widths $layer] || $width < [dict get $widths $layer]} {
        dict set widths $layer $width
      }
    }
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  set fields {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend fields [format "%s: %.1f, %.2f" $layer [expr {double([dict get $lengths $layer]) / $units}] \
      [expr {double([dict get $widths $layer]) / $units}]]
    if {$layer ni {Metal4 Metal5} || [dict get $widths $layer] < $rule_width} {
      lappend off_rule [$net getName]
    }
  }
  lappend fields [format "pin access: %.1f" [expr {double($access) / $units}]]
  incr access_length $access
  if {$rule ne "longlife_trunk"} {
    lappend off_rule [$net getName]
  }
  puts $file [format "%-64s %-16s %s" [$net getName] $rule [join $fields "; "]]
}
set off_rule [lsort -unique $off_rule]
puts $file [format "%d trunks, %d off the rule, %.1f um of pin access on Metal2 and Metal3" \
  [llength $trunks] [llength $off_rule] [expr {double($access_length) / $units}]]
close $file
if {[llength $off_rule]} {
  puts "warning: [llength $off_rule] trunks off the rule, see $reports/final_trunks.rpt"
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_timing_summary final
tee -file $reports/final.skew.rpt {report_clock_skew -digits 3}
tee -file $reports/final.area.rpt {report_design_area}
