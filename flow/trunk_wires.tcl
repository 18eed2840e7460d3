# Drawn trunks (flow/trunks.tcl) through the routing stages

# Every shape of every trunk's wire, to show that routing left them alone.
# A trunk held as a special net (flow/trunk_hold.tcl) gives the same shapes
# from its special wires.
proc longlife_trunk_shapes {trunks} {
  set shapes {}
  foreach net $trunks {
    set list {}
    set wire [$net getWire]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
          lappend list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    } elseif {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      set path [odb::dbWirePath]
      set step [odb::dbWirePathShape]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
          set shape [$step cget -shape]
          set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
          lappend list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    dict set shapes [$net getName] [lsort $list]
  }
  return $shapes
}

proc longlife_trunks_kept {before trunks} {
  set after [longlife_trunk_shapes $trunks]
  set changed {}
  dict for {name shapes} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $shapes} {
      lappend changed $name
    }
  }
  return $changed
}

# The routers keep no regular wire as it is, FIXED or not: the detailed
# router rips up and reroutes a net whose wire is FIXED like any other. While
# the other nets are routed, each drawn trunk is therefore held as a special
# net, whose shapes both routers read as fixed obstructions and never route,
# and given back its regular wire afterwards, shape for shape.
proc longlife_hold_trunks {trunks} {
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "the trunk [$net getName] has no drawn wire to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set point [$step cget -point]
          odb::dbSBox_create $swire [$shape getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
  }
}

proc longlife_release_trunks {trunks} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule longlife_trunk]
  set rule_width [expr {round(0.40 * [$block getDefUnits])}]
  set encoder [odb::dbWireEncoder]
  foreach net $trunks {
    if {![$net isSpecial]} {
      error "the trunk [$net getName] is not held"
    }
    if {[$net getWire] ne "NULL"} {
      error "the held trunk [$net getName] took a regular wire"
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend boxes [list via [$box getTechVia] {*}[$box getViaXY]]
        } else {
          lappend boxes [list wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach box $boxes {
      if {[lindex $box 0] eq "via"} {
        lassign $box kind via x y
        $encoder newPath [$via getBottomLayer] FIXED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        continue
      }
      # a straight run, whose ends reach half its width past its points
      lassign $box kind layer x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set half [expr {$width / 2}]
      set layer_rule [$rule getLayerRule $layer]
      if {$width == $rule_width && $layer_rule ne "NULL"} {
        $encoder newPath $layer FIXED $layer_rule
      } else {
        $encoder newPath $layer FIXED
      }
      if {$x2 - $x1 > $y2 - $y1} {
        set y [expr {($y1 + $y2) / 2}]
        $encoder addPoint [expr {$x1 + $half}] $y
        $encoder addPoint [expr {$x2 - $half}] $y
      } else {
        set x [expr {($x1 + $x2) / 2}]
        $encoder addPoint $x [expr {$y1 + $half}]
        $encoder addPoint $x [expr {$y2 - $half}]
      }
    }
    $encoder end
  }
}

proc longlife_require_held {trunks} {
  foreach net $trunks {
    if {![$net isSpecial] || [$net getWire] ne "NULL"} {
      error "the trunk [$net getName] is not held as a special net"
    }
  }
}

# The detailed router fails on a special net's pins when it writes its pin
# access back: it stopped with signal 11 in dbITerm::setAccessPoint at the
# end of a whole route, and in repair_antennas, which updates the pin access
# of the cells it moves. So the held trunks' pins leave their nets for each
# detailed route and antenna repair, and rejoin them after. Their shapes
# stay obstructions, and the cells' pin shapes stay as the router found them.
proc longlife_beside_trunks {trunks command} {
  # every cell on a trunk, with its own flag, before any pin leaves its net
  set cells {}
  set pins {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] [list $inst [$inst isDoNotTouch]]
      }
      lappend pins [list $iterm $net]
    }
  }
  foreach net $trunks {
    $net setDoNotTouch 0
  }
  dict for {name cell} $cells {
    [lindex $cell 0] setDoNotTouch 0
  }
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
  set failed [catch {uplevel 1 $command} message options]
  foreach pin $pins {
    lassign $pin iterm net
    $iterm connect $net
  }
  dict for {name cell} $cells {
    lassign $cell inst kept
    $inst setDoNotTouch $kept
  }
  foreach net $trunks {
    $net setDoNotTouch 1
  }
  if {$failed} {
    return -options $options $message
  }
}

proc longlife_route_beside_trunks {trunks args} {
  longlife_beside_trunks $trunks [list detailed_route {*}$args]
}

# The trunk stage keeps every cell on a trunk from change. A clock gate also
# has data pins (enable, scan enable), and the resizer stops with RSZ-3006
# when it must buffer a net whose load is kept (the top's counter gate
# enables at global route). The gates are therefore freed for each repair,
# and the stage fails if a cell on a trunk moved or changed master meanwhile.
proc longlife_free_trunk_gates {trunks} {
  set state {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set state [$inst getName] [list $inst [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      if {[string match *lgcp* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
      }
    }
  }
  return $state
}

proc longlife_keep_trunk_gates {state} {
  set changed {}
  dict for {name cell} $state {
    lassign $cell inst master x y orient status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]
        || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
      lappend changed $name
    }
    $inst setDoNotTouch 1
  }
  if {[llength $changed]} {
    error "repair changed [llength $changed] cells on drawn trunks, such as [lrange $changed 0 9]"
  }
}
