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
lassign $trunks bare low narrow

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

write_db $::env(DAMAGED_DB)
