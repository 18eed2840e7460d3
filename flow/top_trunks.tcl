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

# drawn spacing of every trunk shape, judged outside the pin access
source scripts/trunk_spacing.tcl
set rule_spacing [expr {round(0.42 * $units)}]
set radius [expr {round(2.0 * $units)}]
set spacing [measure_trunk_spacing $block $trunks $reach $radius]
set under_spacing 0

proc nearest {entry} {
  if {![llength $entry]} {
    return [format ">%.3f" [expr {double($::radius) / $::units}]]
  }
  return [format %.3f [expr {[lindex $entry 0] / $::units}]]
}

proc place {entry} {
  lassign $entry distance layer x y other
  return [format "%s at (%.2f, %.2f) to %s" $layer [expr {double($x) / $::units}] [expr {double($y) / $::units}] $other]
}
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
  lassign [dict get $spacing [$net getName]] outside inside
  lappend fields "spacing: [nearest $outside]" "access spacing: [nearest $inside]"
  if {[llength $outside] && [lindex $outside 0] < $rule_spacing} {
    lappend off_rule [$net getName]
    lappend fields "under spacing: [place $outside]"
    incr under_spacing
  }
  if {[llength $outside] && (![info exists worst] || [lindex $outside 0] < [lindex $worst 0])} {
    set worst [concat $outside [list [$net getName]]]
  }
  if {[llength $inside] && (![info exists worst_access] || [lindex $inside 0] < [lindex $worst_access 0])} {
    set worst_access [concat $inside [list [$net getName]]]
  }
  puts $file [format "%-48s %-16s %s" [$net getName] $rule [join $fields "; "]]
}
set off_rule [lsort -unique $off_rule]
set line [format "spacing: %d trunks under %.2f um" $under_spacing [expr {double($rule_spacing) / $units}]]
if {[info exists worst]} {
  append line ", nearest [nearest $worst] um on [place $worst] from [lindex $worst end]"
}
if {[info exists worst_access]} {
  append line ", within pin access [nearest $worst_access] um on [place $worst_access] from [lindex $worst_access end]"
}
puts $file $line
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
