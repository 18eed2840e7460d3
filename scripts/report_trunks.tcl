set database $::env(TRUNK_DB)
set clock_port clk
if {[info exists ::env(CLOCK_PORT)]} {
  set clock_port $::env(CLOCK_PORT)
}

read_db $database
set block [ord::get_db_block]
set units [$block getDefUnits]

# rule of the long-life set-up
set rule_layers {Metal4 Metal5}
set rule_width [expr {round(0.40 * $units)}]
set rule_spacing [expr {round(0.42 * $units)}]

# Pins of clock buffers and gates are on Metal1, so a trunk reaches them
# through a via stack with short landing wires on Metal1 to Metal3. Such
# wire counts as pin access only within this distance of a pin.
set reach [expr {round(8.0 * $units)}]

proc um {value} {
  return [format %.2f [expr {double($value) / $::units}]]
}

# Cells that pass the clock on. Every other cell on a clock net is a sink,
# and so is an inverter that the tree builder left unconnected as a load.
proc passes_clock {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate\w*|\w*lgcp)_\d+$} [$master getName]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock network from the port, net by net
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL no clock port $clock_port"
  exit 1
}
set queue [list [$port getNet]]
set seen {}
set trunks {}
set leaves 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {[passes_clock [$inst getMaster]] && $output ne "NULL"} {
      set trunk 1
      lappend queue $output
    }
  }
  if {$trunk} {
    lappend trunks $net
  } else {
    incr leaves
  }
}

set rule_faults {}
set rule [$block findNonDefaultRule longlife_trunk]
if {$rule eq "NULL"} {
  lappend rule_faults "no rule longlife_trunk in the database"
} else {
  foreach layer $rule_layers {
    set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
    if {$layer_rule eq "NULL"} {
      lappend rule_faults "longlife_trunk has no $layer entry"
    } elseif {[$layer_rule getWidth] < $rule_width || [$layer_rule getSpacing] < $rule_spacing} {
      lappend rule_faults "longlife_trunk on $layer is [um [$layer_rule getWidth]] wide at [um [$layer_rule getSpacing]] spacing"
    }
  }
}

# drawn spacing of every trunk shape, judged outside the pin access
source scripts/trunk_spacing.tcl
set radius [expr {round(2.0 * $units)}]
set spacing [measure_trunk_spacing $block $trunks $reach $radius]

proc nearest {entry} {
  if {![llength $entry]} {
    return [format ">%.3f" [expr {double($::radius) / $::units}]]
  }
  return [format %.3f [expr {[lindex $entry 0] / $::units}]]
}

puts [format "%-4s %-56s %-15s %s" "" net rule "layer length/narrowest (um), pin access (um), spacing (um)"]
set off_rule 0
set under_spacing 0
set access_total 0
set lengths_total {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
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
  set stray {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        if {$layer ni $rule_layers} {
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
          dict incr stray $layer $length
        }
        dict incr lengths $layer $length
        if {![dict exists $widths $layer] || $width < [dict get $widths $layer]} {
          dict set widths $layer $width
        }
      }
    }
  }

  set net_rule [$net getNonDefaultRule]
  set net_rule [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
  set faults {}
  if {$net_rule ne "longlife_trunk"} {
    lappend faults "rule $net_rule"
  }
  if {![dict size $lengths] && !$access} {
    lappend faults "no wire"
  }
  dict for {layer length} $stray {
    lappend faults "[um $length] um on $layer beyond pin access"
  }
  foreach layer $rule_layers {
    if {[dict exists $widths $layer] && [dict get $widths $layer] < $rule_width} {
      lappend faults "[um [dict get $widths $layer]] um wide on $layer"
    }
  }

  set fields {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend fields "$layer [um [dict get $lengths $layer]]/[um [dict get $widths $layer]]"
    dict incr lengths_total $layer [dict get $lengths $layer]
  }
  lappend fields "access [um $access]"
  incr access_total $access
  lassign [dict get $spacing [$net getName]] outside inside
  lappend fields "spacing [nearest $outside]" "access spacing [nearest $inside]"
  if {[llength $outside] && [lindex $outside 0] < $rule_spacing} {
    lassign $outside distance layer x y other
    lappend faults "spacing [nearest $outside] um on $layer at ([um $x], [um $y]) to $other"
    incr under_spacing
  }
  if {[llength $outside] && (![info exists worst] || [lindex $outside 0] < [lindex $worst 0])} {
    set worst [concat $outside [list [$net getName]]]
  }
  if {[llength $inside] && (![info exists worst_access] || [lindex $inside 0] < [lindex $worst_access 0])} {
    set worst_access [concat $inside [list [$net getName]]]
  }
  set verdict pass
  if {[llength $faults]} {
    set verdict FAIL
    incr off_rule
    lappend fields "off the rule: [join $faults {, }]"
  }
  puts [format "%-4s %-56s %-15s %s" $verdict [$net getName] $net_rule [join $fields {, }]]
}

set totals {}
dict for {layer length} $lengths_total {
  lappend totals "$layer [um $length] um"
}
foreach fault $rule_faults {
  puts "FAIL rule $fault"
}
set line "spacing: $under_spacing trunks under [um $rule_spacing] um"
if {[info exists worst]} {
  lassign $worst distance layer x y other name
  append line ", nearest [nearest $worst] um on $layer at ([um $x], [um $y]) from $name to $other"
}
if {[info exists worst_access]} {
  lassign $worst_access distance layer x y other name
  append line ", within pin access [nearest $worst_access] um on $layer at ([um $x], [um $y]) from $name to $other"
}
puts $line
puts [format "%d trunks and %d leaf nets from %s, %d trunks off the rule, wire %s, pin access %s um" \
  [llength $trunks] $leaves $clock_port $off_rule [join $totals ", "] [um $access_total]]
if {$off_rule || [llength $rule_faults] || ![llength $trunks]} {
  exit 1
}
