# Drawn spacing of the trunks on Metal4 and Metal5, sourced by both trunk
# reports. Every Metal4 and Metal5 shape of a trunk, wire or via pad, is
# measured to the nearest shape on the same layer of another net or of no
# net: wires and vias of every other net, supply wires and vias, block pins,
# and the pins and obstructions of cells, macros and partitions. The distance is
# taken edge to edge, corner to corner where the shapes do not overlap in
# either direction. Shapes further apart than the search radius are not
# looked at.

proc spacing_via_boxes {via layers} {
  global spacing_via_cache
  if {![info exists spacing_via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set bbox [$via getBBox]
    set spacing_via_cache($via) [list [$bbox xMin] [$bbox yMin] $boxes]
  }
  return $spacing_via_cache($via)
}

# shapes of a routed net on the layers, as {layer x1 y1 x2 y2}
proc spacing_net_shapes {net layers} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [spacing_via_boxes $via $layers] vx vy boxes
          set dx [expr {[$shape xMin] - $vx}]
          set dy [expr {[$shape yMin] - $vy}]
          foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            lappend shapes [list $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
          }
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} continue
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $layers} continue
          lappend shapes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} continue
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Measures every trunk. trunks is a list of nets, reach the pin access
# allowance and radius the search radius, both in database units. Returns
# a dict by net name of {outside access}, each {distance layer x y other}
# for the nearest shape, or {} where nothing lies within the radius.
proc measure_trunk_spacing {block trunks reach radius} {
  set layers {Metal4 Metal5}
  set bucket [expr {10 * [$block getDefUnits]}]
  array set trunk_of {}
  foreach net $trunks {
    set trunk_of([$net getName]) 1
  }

  # trunk shapes in buckets, each marked as pin access or not
  set count 0
  foreach net $trunks {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach shape [spacing_net_shapes $net $layers] {
      lassign $shape layer x1 y1 x2 y2
      set near 0
      foreach pin $pins {
        if {$x1 >= [$pin xMin] - $reach && $x2 <= [$pin xMax] + $reach
            && $y1 >= [$pin yMin] - $reach && $y2 <= [$pin yMax] + $reach} {
          set near 1
          break
        }
      }
      set owner($count) [$net getName]
      set geometry($count) [list $x1 $y1 $x2 $y2]
      set access($count) $near
      set best($count) [expr {$radius * $radius + 1}]
      set found($count) {}
      for {set bx [expr {($x1 - $radius) / $bucket}]} {$bx <= ($x2 + $radius) / $bucket} {incr bx} {
        for {set by [expr {($y1 - $radius) / $bucket}]} {$by <= ($y2 + $radius) / $bucket} {incr by} {
          lappend index($layer,$bx,$by) $count
        }
      }
      incr count
    }
  }

  # every other shape against the trunk shapes of its buckets
  set others {}
  foreach net [$block getNets] {
    set name [$net getName]
    foreach shape [spacing_net_shapes $net $layers] {
      lappend others [concat $shape [list $name]]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? "pin [$bterm getName]" : [$net getName]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} continue
        lappend others [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
      }
    }
  }
  # masters with pins or obstructions on the layers, the SRAMs and partitions
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $masters [$master getName]]} continue
    set drawn 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
        set drawn 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
            set drawn 1
          }
        }
      }
    }
    dict set masters [$master getName] $drawn
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict get $masters [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "pin [$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
      foreach pin_shape [$iterm getGeometries] {
        lassign $pin_shape layer rect
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        lappend others [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
      }
    }
    lassign [[$inst getTransform] getOffset] ox oy
    set orient [$inst getOrient]
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} continue
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      switch $orient {
        R0 {}
        MX {set ys [list [expr {-[$box yMax]}] [expr {-[$box yMin]}]]}
        MY {set xs [list [expr {-[$box xMax]}] [expr {-[$box xMin]}]]}
        R180 {
          set xs [list [expr {-[$box xMax]}] [expr {-[$box xMin]}]]
          set ys [list [expr {-[$box yMax]}] [expr {-[$box yMin]}]]
        }
        default {error "trunk spacing: [$inst getName] has orientation $orient"}
      }
      lappend others [list [$layer getName] [expr {[lindex $xs 0] + $ox}] [expr {[lindex $ys 0] + $oy}] \
        [expr {[lindex $xs 1] + $ox}] [expr {[lindex $ys 1] + $oy}] "obstruction of [$inst getName]"]
    }
  }

  foreach other $others {
    lassign $other layer u1 v1 u2 v2 name
    set seen {}
    for {set bx [expr {$u1 / $bucket}]} {$bx <= $u2 / $bucket} {incr bx} {
      for {set by [expr {$v1 / $bucket}]} {$by <= $v2 / $bucket} {incr by} {
        if {![info exists index($layer,$bx,$by)]} continue
        foreach i $index($layer,$bx,$by) {
          if {$owner($i) eq $name || [dict exists $seen $i]} continue
          dict set seen $i 1
          lassign $geometry($i) x1 y1 x2 y2
          set dx [expr {max(0, $x1 - $u2, $u1 - $x2)}]
          set dy [expr {max(0, $y1 - $v2, $v1 - $y2)}]
          if {$dx > $radius || $dy > $radius} continue
          set distance [expr {$dx * $dx + $dy * $dy}]
          if {$distance < $best($i)} {
            set best($i) $distance
            set x [expr {(max($x1, $u1) + min($x2, $u2)) / 2}]
            set y [expr {(max($y1, $v1) + min($y2, $v2)) / 2}]
            set found($i) [list $layer $x $y $name]
          }
        }
      }
    }
  }

  # nearest shape of each trunk, outside and inside the pin access
  set result {}
  foreach net $trunks {
    dict set result [$net getName] [list {} {}]
  }
  for {set i 0} {$i < $count} {incr i} {
    if {![llength $found($i)]} continue
    set slot [expr {$access($i) ? 1 : 0}]
    set entry [concat [list [expr {sqrt($best($i))}]] $found($i)]
    set kept [lindex [dict get $result $owner($i)] $slot]
    if {![llength $kept] || [lindex $entry 0] < [lindex $kept 0]} {
      dict set result $owner($i) [lreplace [dict get $result $owner($i)] $slot $slot $entry]
    }
  }
  return $result
}
