read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "longlife_trunk" && [$net getWire] ne "NULL"} {
    lappend trunks $net
  }
}
set trunks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks]
lassign $trunks bare low narrow spaced

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "[$net getName] has no driver"
}

proc redraw {net layer dx dy} {
  lassign [driver_center $net] x y
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$::tech findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + $dx}] [expr {$y + $dy}]
  $encoder end
}

# one trunk without its rule
$bare setNonDefaultRule NULL
puts "no rule: [$bare getName]"

# one trunk drawn 50 um along Metal3
redraw $low Metal3 [expr {50 * $units}] 0
puts "Metal3: [$low getName]"

# one trunk drawn 50 um up Metal4 at the layer's default width
redraw $narrow Metal4 0 [expr {50 * $units}]
puts "narrow Metal4: [$narrow getName]"

# a signal wire 0.21 um beside the longest Metal4 or Metal5 wire of a fourth trunk
set longest {}
set walker [odb::dbWirePathItr]
$walker begin [$spaced getWire]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
while {[$walker getNextPath $path]} {
  while {[$walker getNextShape $step]} {
    set shape [$step cget -shape]
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal4 Metal5}} continue
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {![llength $longest] || $length > [lindex $longest 0]} {
      set longest [list $length [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
lassign $longest length layer x1 y1 x2 y2
set gap [expr {round(0.21 * $units)}]
set half [expr {round(0.10 * $units)}]
set span [expr {round(2.5 * $units)}]
set probe [odb::dbNet_create $block spacing_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe]
$encoder newPath [$tech findLayer $layer] ROUTED
if {$y2 - $y1 > $x2 - $x1} {
  set x [expr {$x2 + $gap + $half}]
  set y [expr {($y1 + $y2) / 2}]
  $encoder addPoint $x [expr {$y - $span}]
  $encoder addPoint $x [expr {$y + $span}]
} else {
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {$y2 + $gap + $half}]
  $encoder addPoint [expr {$x - $span}] $y
  $encoder addPoint [expr {$x + $span}] $y
}
$encoder end
puts "spacing: [$spaced getName], probe on $layer [expr {double($length) / $units}] um wire"

write_db $::env(DAMAGED_DB)
