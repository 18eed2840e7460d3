source flow/top_backend.tcl

top_read_liberty
read_db $::env(TOP_DATABASE)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set units [$block getDefUnits]

# Every trunk must be drawn on Metal4 and Metal5 at the rule's width and
# carry the rule. Its cells' pins are on Metal1, so the router reaches them
# through via stacks with short landing wires on Metal2 and Metal3, and it
# enters a partition's Metal5 clock pin with a patch at the default width.
# Wire that lies within 8 um of a pin of the net is counted apart as pin
# access, on any layer.
set rule_width [expr {round(0.40 * $units)}]
set reach [expr {round(8.0 * $units)}]
set file [open $::env(TRUNK_REPORT) w]
puts $file [format "%-48s %-16s %s" net rule "layer: wire length um, narrowest um"]
set off_rule {}
set access_length 0
set trunks [top_trunk_nets]
foreach net $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set lengths {}
  set widths {}
  set access 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend off_rule [$net getName]
    puts $file [format "%-48s %-16s %s" [$net getName] - "no wire"]
    continue
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {max([$shape getDX], [$shape getDY])}]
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
      dict incr lengths $layer $length
      if {![dict exists $widths $layer] || $width < [dict get $widths $layer]} {
        dict set widths $layer $width
      }
    }
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  if {$rule ne "longlife_trunk"} {
    lappend off_rule [$net getName]
  }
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
  puts $file [format "%-48s %-16s %s" [$net getName] $rule [join $fields "; "]]
}
set off_rule [lsort -unique $off_rule]
puts $file [format "%d trunks, %d off the rule, %.1f um of pin access" \
  [llength $trunks] [llength $off_rule] [expr {double($access_length) / $units}]]
close $file

if {![llength $trunks]} {
  puts "no trunk found"
  exit 1
}
if {[llength $off_rule]} {
  puts "[llength $off_rule] off the rule: $off_rule"
  exit 1
}
