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

# The detailed router keeps from a held trunk only the layer's own spacing,
# since a special net carries no routing rule: the top's signal wires came
# as near as 0.398 um to a trunk's corner. Each held Metal4 and Metal5 run
# beyond the pin access of the trunk rule (8 um from a pin of the net) is
# therefore covered by a routing obstruction 0.21 um wider on every side,
# from which every other wire keeps at least 0.21 um, so at least 0.42 um
# from the trunk. The trunks are held after global route, so the detailed
# router and the ECO's routing read the obstructions, and they go when the
# trunks are given back.
proc longlife_trunk_halos {trunks} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set reach [expr {round(8.0 * $units)}]
  set halo [expr {round(0.21 * $units)}]
  set halos {}
  foreach net $trunks {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getName] ni {Metal4 Metal5}} continue
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set near 0
        foreach pin $pins {
          if {$x1 >= [$pin xMin] - $reach && $x2 <= [$pin xMax] + $reach
              && $y1 >= [$pin yMin] - $reach && $y2 <= [$pin yMax] + $reach} {
            set near 1
            break
          }
        }
        if {$near} continue
        lappend halos [list $layer [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
      }
    }
  }
  return $halos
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
  set block [ord::get_db_block]
  set halos [longlife_trunk_halos $trunks]
  foreach halo $halos {
    odb::dbObstruction_create $block {*}$halo
  }
  puts "trunks: [llength $trunks] held with [llength $halos] spacing obstructions"
}

proc longlife_release_trunks {trunks} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set halos {}
  foreach halo [longlife_trunk_halos $trunks] {
    lassign $halo layer x1 y1 x2 y2
    dict incr halos [list [$layer getName] $x1 $y1 $x2 $y2]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $halos $key] && [dict get $halos $key] > 0} {
      dict incr halos $key -1
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  dict for {key count} $halos {
    if {$count} {
      error "the spacing obstruction $key of a held trunk is missing"
    }
  }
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
#
# The antenna repair also left cells PLACED that the trunk stage had LOCKED
# (one in the partition's detailed route of make signoff at dadce66, five at
# the top's global route, which a later legalisation then moved off their
# pin stacks), so each cell on a trunk gets its placement status back after
# the command, and the command fails if such a cell moved or changed master.
proc longlife_beside_trunks {trunks command} {
  # every cell on a trunk, with its own flag, before any pin leaves its net
  set cells {}
  set pins {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] [list $inst [$inst isDoNotTouch] [[$inst getMaster] getName] \
          [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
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
  set moved {}
  set relocked 0
  dict for {name cell} $cells {
    lassign $cell inst kept master location orient status
    $inst setDoNotTouch $kept
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    } elseif {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
      incr relocked
    }
  }
  foreach net $trunks {
    $net setDoNotTouch 1
  }
  if {$failed} {
    return -options $options $message
  }
  if {[llength $moved]} {
    error "[lindex [regexp -inline {\S+} $command] 0] moved or changed [llength $moved] cells on drawn trunks, such as [lrange $moved 0 9]"
  }
  if {$relocked} {
    puts "trunk cells: $relocked set back to their placement status after [lindex [regexp -inline {\S+} $command] 0]"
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

# Global route gives a drawn trunk no route, so its estimate times the trunk
# as if it had no wire: the partition's hold came out 0.15 ns short on the
# routed database after a clean repair here, and the ECO stage that mended it
# changed 257 cells and routed 514 nets again. The drawn wires are final from
# the trunk stage on, so they are extracted once, in a session of their own
# (flow/trunk_extract.tcl: the extractor writes its networks into the
# database it reads), with the kit's nominal rules and the capacitance scaled
# by 1.12 at slow and 0.88 at fast as sign-off does.
proc longlife_extract_trunks {trunks} {
  global build
  set log $build/logs/trunk_extract.log
  if {[catch {exec openroad -threads 1 -exit flow/trunk_extract.tcl > $log 2>@1} message]} {
    error "trunk extraction failed ($log): $message"
  }
  set file [open $log]
  set found [regexp {trunk_extract: (\d+) drawn trunks extracted} [read $file] -> count]
  close $file
  if {!$found || $count != [llength $trunks]} {
    error "trunk extraction did not extract the [llength $trunks] drawn trunks ($log)"
  }
  puts "trunk extraction: [llength $trunks] drawn trunks"
}

# A SPEF that is read replaces every net's parasitics, also the estimates of
# the nets it leaves out: read over the estimate alone, the trunks' SPEF left
# every other net with no wire, and the SRAM data pins' hold 1 ns short on
# their sharp edges. So the estimate is written as a SPEF, each trunk's
# extracted network takes the place of its estimate there, in the estimate's
# units and scaled to the corner, and the whole is read. Nets that a repair
# makes or changes get estimates again, as in the ECO stage.
proc longlife_estimate_with_trunks {} {
  global build
  set file [open $build/6_trunks.typ.spef]
  set extracted [read $file]
  close $file
  if {![regexp {\n\*C_UNIT 1 PF\n} $extracted] || ![regexp {\n\*R_UNIT 1 OHM\n} $extracted]} {
    error "6_trunks.typ.spef is not in PF and OHM"
  }
  set map_start [string first "\n*NAME_MAP\n" $extracted]
  set nets_start [string first "\n*D_NET " $extracted]
  if {$map_start < 0 || $nets_start < 0} {
    error "6_trunks.typ.spef has no name map or no net"
  }
  set map_end [string first "\n*PORTS\n" $extracted $map_start]
  if {$map_end < 0 || $map_end > $nets_start} {
    set map_end $nets_start
  }
  set name_map [string range $extracted $map_start+1 $map_end]
  set names {}
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $name_map] {
    dict set names $index [string map {\\ {}} $name]
  }
  set trunk_nets {}
  foreach {line index} [regexp -all -inline -line {^\*D_NET \*(\d+) } $extracted] {
    if {![dict exists $names $index]} {
      error "6_trunks.typ.spef names no net *$index"
    }
    dict set trunk_nets [dict get $names $index] 1
  }

  estimate_parasitics -global_routing -spef_file $build/7_estimate.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $build/7_estimate_$corner.spef]
    set estimate [read $file]
    close $file
    if {![regexp {\n\*C_UNIT 1 PF\n} $estimate] || ![regexp {\n\*R_UNIT 1 KOHM\n} $estimate]} {
      error "7_estimate_$corner.spef is not in PF and KOHM"
    }
    set first [string first "\n*D_NET " $estimate]
    set ports [string first "\n*PORTS\n" $estimate]
    if {$first < 0 || $ports < 0 || $ports > $first} {
      error "7_estimate_$corner.spef has no ports or no net"
    }
    set merged [list [string range $estimate 0 $ports] $name_map [string range $estimate $ports+1 $first]]
    # the estimate's nets, without the trunks
    set start [expr {$first + 1}]
    while {$start < [string length $estimate]} {
      set end [string first "\n*END\n" $estimate $start]
      if {[string range $estimate $start $start+6] ne "*D_NET " || $end < 0} {
        error "7_estimate_$corner.spef: no net at character $start"
      }
      set name [string range $estimate $start+7 [string first " " $estimate $start+7]-1]
      if {![dict exists $trunk_nets [string map {\\ {}} $name]]} {
        lappend merged [string range $estimate $start $end+5]
      }
      set start [expr {$end + 6}]
      while {[string index $estimate $start] eq "\n"} {
        incr start
      }
    }
    # the trunks' networks, in PF scaled to the corner and in KOHM
    set section {}
    foreach line [split [string range $extracted $nets_start+1 end] \n] {
      switch -glob -- $line {
        {\*CAP*} { set section cap }
        {\*RES*} { set section res }
        {\*CONN*} - {\*END*} { set section {} }
      }
      if {[string match {\*D_NET *} $line] || ($section ne "" && [string match {[0-9]*} $line])} {
        if {![regexp {^(.*\S)\s+(\S+)\s*$} $line -> head value] || ![string is double -strict $value]} {
          error "6_trunks.typ.spef: unparsed line '$line'"
        }
        set value [expr {$section eq "res" ? $value / 1000.0 : $value * $scale}]
        set line "$head $value"
      }
      lappend merged $line\n
    }
    set file [open $build/7_parasitics_$corner.spef w]
    puts -nonewline $file [join $merged {}]
    close $file
    read_spef -corner $corner $build/7_parasitics_$corner.spef
  }
}
