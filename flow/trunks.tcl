# TRUNK_LEVEL=top runs the stage on the top, whose stage procs differ.
set level [expr {[info exists ::env(TRUNK_LEVEL)] ? $::env(TRUNK_LEVEL) : "port"}]
set ::clock_tree_built 1
if {$level eq "top"} {
  source flow/top_backend.tcl
  top_open_checkpoint 6_cts
  set trunks [top_trunk_rule]
} elseif {$level eq "port"} {
  source flow/stage.tcl
  open_checkpoint 6_cts
  set trunks [longlife_trunk_rule]
} else {
  error "TRUNK_LEVEL is $level, not port or top"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set wire_type [expr {[info exists ::env(TRUNK_WIRE_TYPE)] ? $::env(TRUNK_WIRE_TYPE) : "FIXED"}]

# A trunk that enters at an input pin gets the diode beside the pin here,
# which the global route stage gives the other inputs, so that it is drawn
# with the trunk: the top's wire to the pin reaches the gates behind it, and
# the abstract carries no antenna area.
if {$level eq "port"} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set count 0
  foreach net $trunks {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
      set inst [odb::dbInst_create $block $diode trunk_input_diode_$count]
      [$inst findITerm A] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  detailed_placement
  check_placement
  puts "trunks: $count input diodes on trunks"
}

# Pins over the antenna rule on the drawn trunks of an earlier pass of this
# stage (TRUNK_ANTENNA_PINS, written below), one Tcl list of net and pin a
# line. Their branch leaves the pin on Metal5 (below).
set antenna_pins {}
if {[info exists ::env(TRUNK_ANTENNA_PINS)] && $::env(TRUNK_ANTENNA_PINS) ne ""} {
  set file [open $::env(TRUNK_ANTENNA_PINS)]
  set antenna_pins [split [string trim [read $file]] \n]
  close $file
}
array set jumper_pin {}
foreach line $antenna_pins {
  lassign $line net_name pin_name
  set net [$block findNet $net_name]
  set iterm [$block findITerm $pin_name]
  if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
    error "TRUNK_ANTENNA_PINS names $pin_name on $net_name, which is not a pin of that net"
  }
  set jumper_pin($pin_name) 1
}

# Supplies are joined before the cells are kept from change, after which
# global_connect leaves them.
global_connect
require_supplies

# Every cell on a trunk keeps its place and master from here on, since the
# drawn wires end on its pins, and no repair buffers a trunk.
set trunk_cells {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set trunk_cells [$inst getName] $inst
  }
}
dict for {name inst} $trunk_cells {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
foreach net $trunks {
  $net setDoNotTouch 1
}
puts "trunks: [llength $trunks] nets, [dict size $trunk_cells] cells locked"

# the detailed router's access points on every pin
set_routing_layers -signal Metal2-Metal5
pin_access

# Routing grid of the trunks: Metal4 runs upright on the x tracks, Metal5
# across on the y tracks, both at the pitch of the floorplan's tracks.
set pitch_x [expr {round(0.48 * $units)}]
set pitch_y [expr {round(0.42 * $units)}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $pitch_x + 1}]
set rows [expr {[$die yMax] / $pitch_y + 1}]
set core [$block getCoreArea]
set column_low [expr {([$core xMin] + $pitch_x - 1) / $pitch_x}]
set column_high [expr {[$core xMax] / $pitch_x}]
set row_low [expr {([$core yMin] + $pitch_y - 1) / $pitch_y}]
set row_high [expr {[$core yMax] / $pitch_y}]

# A trunk wire is 0.40 um wide and keeps 0.42 um from every other shape,
# so a node is free only where its 0.40 um square, grown by the spacing,
# touches no obstruction.
set half_width [expr {round(0.20 * $units)}]
set trunk_spacing [expr {round(0.42 * $units)}]
set layer_names {Metal4 Metal5}
set grid(Metal4) [lrepeat [expr {$columns * $rows}] 0]
set grid(Metal5) [lrepeat [expr {$columns * $rows}] 0]

proc block_rect {layer x1 y1 x2 y2 margin} {
  global grid pitch_x pitch_y columns rows
  set reach [expr {$margin + $::half_width}]
  set k1 [expr {max(0, int(floor(double($x1 - $reach) / $pitch_x)) + 1)}]
  set k2 [expr {min($columns - 1, int(ceil(double($x2 + $reach) / $pitch_x)) - 1)}]
  set j1 [expr {max(0, int(floor(double($y1 - $reach) / $pitch_y)) + 1)}]
  set j2 [expr {min($rows - 1, int(ceil(double($y2 + $reach) / $pitch_y)) - 1)}]
  for {set j $j1} {$j <= $j2} {incr j} {
    set base [expr {$j * $columns}]
    for {set k $k1} {$k <= $k2} {incr k} {
      lset grid($layer) [expr {$base + $k}] -1
    }
  }
}

# Small shapes on Metal2 and Metal3 near the pins, in buckets of 20 um
set bucket_size [expr {20 * $units}]
proc add_shape {layer x1 y1 x2 y2 owner} {
  global shapes bucket_size
  for {set bx [expr {$x1 / $bucket_size}]} {$bx <= $x2 / $bucket_size} {incr bx} {
    for {set by [expr {$y1 / $bucket_size}]} {$by <= $y2 / $bucket_size} {incr by} {
      lappend shapes($layer,$bx,$by) [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

# true when a shape keeps its spacing from every shape of another owner
proc shape_free {layer x1 y1 x2 y2 owner spacing} {
  global shapes bucket_size
  set bx1 [expr {($x1 - $spacing) / $bucket_size}]
  set bx2 [expr {($x2 + $spacing) / $bucket_size}]
  set by1 [expr {($y1 - $spacing) / $bucket_size}]
  set by2 [expr {($y2 + $spacing) / $bucket_size}]
  for {set bx $bx1} {$bx <= $bx2} {incr bx} {
    for {set by $by1} {$by <= $by2} {incr by} {
      if {![info exists shapes($layer,$bx,$by)]} continue
      foreach shape $shapes($layer,$bx,$by) {
        lassign $shape sx1 sy1 sx2 sy2 other
        if {$other eq $owner && $owner ne ""} continue
        if {$x1 - $spacing < $sx2 && $sx1 < $x2 + $spacing && $y1 - $spacing < $sy2 && $sy1 < $y2 + $spacing} {
          return 0
        }
      }
    }
  }
  return 1
}

# obstructions: the supply grid, the SRAMs and the block's pins
set obstruction_spacing [expr {round(0.24 * $units)}]
set metal4_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shapes_of_box {}
        set via [$box getBlockVia]
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          lappend shapes_of_box [list $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      } else {
        set shapes_of_box [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach shape $shapes_of_box {
        lassign $shape layer x1 y1 x2 y2
        if {$layer in $layer_names} {
          block_rect $layer $x1 $y1 $x2 $y2 $trunk_spacing
          if {$layer eq "Metal4" && $y2 - $y1 > 100 * $units} {
            lappend metal4_straps [list $x1 $y1 $x2 $y2]
          }
        } elseif {$layer in {Metal2 Metal3}} {
          add_shape $layer $x1 $y1 $x2 $y2 supply
        }
      }
    }
  }
}

# The 2 um gap between a VDD and a VSS strap on Metal4 leaves one or two
# tracks that lead nowhere, since Metal5 straps cross them, so the gap is
# closed and pins there take a Metal3 jog out of it.
set metal4_straps [lsort -integer -index 0 $metal4_straps]
foreach strap $metal4_straps {
  lassign $strap x1 y1 x2 y2
  foreach other $metal4_straps {
    lassign $other u1 v1 u2 v2
    if {$u1 > $x2 && $u1 - $x2 < 3 * $units && $v1 < $y2 && $y1 < $v2} {
      block_rect Metal4 $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}] 0
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set covered 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer} {
        set covered 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] ne "NULL" && [[$pin_box getTechLayer] getName] eq $layer} {
            set covered 1
          }
        }
      }
    }
    if {!$covered} continue
    if {$layer in $layer_names} {
      block_rect $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $trunk_spacing
    } else {
      add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro
    }
  }
}
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [dict exists $trunk_names [[$bterm getNet] getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $layer_names} {
        block_rect $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $trunk_spacing
      } elseif {$layer in {Metal2 Metal3}} {
        add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] port
      }
    }
  }
}

# Each pin is reached by the stack that the detailed router uses, Via1 at
# one of the pin's access points, then Via2 and Via3 on the same spot. Where
# the Metal4 landing is taken, a short Metal3 jog moves
# it aside by up to sixteen tracks (7.7 um), within the pin access of the trunk rule.
proc via_shapes {name x y} {
  set shapes {}
  foreach box [[[ord::get_db_tech] findVia $name] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[string match Metal* $layer]} {
      lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $shapes
}

# Metal1 shapes of a cell, placed: those of one pin, or all the others
proc place_rect {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] has orientation $orient"
  }
  if {$orient in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
  }
  list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
}

proc cell_rects {iterm own} {
  set inst [$iterm getInst]
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {($mterm eq [$iterm getMTerm]) != $own} continue
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  if {!$own} {
    lappend boxes {*}[[$inst getMaster] getObstructions]
  }
  set rects {}
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
    lappend rects [place_rect $inst $box]
  }
  return $rects
}

# gap between two rectangles, 0 where they touch or overlap
proc gap {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  expr {max(0, max($u1 - $x2, $x1 - $u2), max($v1 - $y2, $y1 - $v2))}
}

set plane [expr {$columns * $rows}]
# the Metal4 landing of a pin whose branch leaves it on Metal5, while the
# branch is searched (none: -1)
set jumper_landing -1
proc node {layer k j} {
  expr {$layer * $::plane + $j * $::columns + $k}
}

# Marks a node and its neighbours on the same layer as taken by a net. A
# node beside two nets is taken by neither, since a wire there would be too
# close to both.
proc take_node {layer k j owner} {
  global grid columns layer_names
  set name [lindex $layer_names $layer]
  for {set dj -1} {$dj <= 1} {incr dj} {
    for {set dk -1} {$dk <= 1} {incr dk} {
      set index [expr {($j + $dj) * $columns + $k + $dk}]
      set value [lindex $grid($name) $index]
      if {$value == 0} {
        lset grid($name) $index $owner
      } elseif {$value > 0 && $value != $owner} {
        lset grid($name) $index -2
      }
    }
  }
}

proc node_value {layer k j} {
  global grid columns layer_names
  lindex $grid([lindex $layer_names $layer]) [expr {$j * $columns + $k}]
}

set pad_spacing [expr {round(0.24 * $units)}]
set m1_spacing [expr {round(0.18 * $units)}]
set net_ids {}
set stacks {}
set stack_faults {}
set jogged 0
# Pins with one access point take their stacks first, since a buffer's
# small input pin found its only point closed in by the stacks of its
# neighbours beside the 219 gates. The drawing keeps the nets' own order.
set id 0
set pins {}
foreach net $trunks {
  incr id
  dict set net_ids [$net getName] $id
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set many [expr {[llength [$iterm getPrefAccessPoints]] > 1}]
    lappend pins [list $net $id $iterm $many [llength $pins]]
  }
}
# A Metal3 jog must not run over the point of a pin still without its
# stack, whose via would find its Metal3 taken.
set waiting [dict create]
foreach pin $pins {
  lassign $pin net id iterm many order
  lassign [[$iterm getInst] getLocation] ix iy
  foreach access [$iterm getPrefAccessPoints] {
    lassign [$access getPoint] ax ay
    dict lappend waiting [expr {($iy + $ay) / $pitch_y}] [list [expr {$ix + $ax}] $order]
  }
}
proc jog_covers_waiting {x landing_x j order} {
  global waiting
  if {![dict exists $waiting $j]} {
    return 0
  }
  set low [expr {min($x, $landing_x) - 300}]
  set high [expr {max($x, $landing_x) + 300}]
  foreach point [dict get $waiting $j] {
    lassign $point px other
    if {$other != $order && $px >= $low && $px <= $high} {
      return 1
    }
  }
  return 0
}

foreach pin [lsort -integer -index 3 $pins] {
  lassign $pin net id iterm many order
  set inst [$iterm getInst]
  if {1} {
    lassign [$inst getLocation] ix iy
    set rects [cell_rects $iterm 1]
    set others [cell_rects $iterm 0]
    set points {}
    foreach access [$iterm getPrefAccessPoints] {
      lassign [$access getPoint] ax ay
      lappend points [list [expr {$ix + $ax}] [expr {$iy + $ay}]]
    }
    # Where the access point gives no clean stack, other points of the pin
    # on the track grid are tried, nearest first.
    lassign [lindex $points 0] px py
    set more {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      for {set gx [expr {($x1 + $pitch_x - 1) / $pitch_x * $pitch_x}]} {$gx <= $x2} {incr gx $pitch_x} {
        for {set gy [expr {($y1 + $pitch_y - 1) / $pitch_y * $pitch_y}]} {$gy <= $y2} {incr gy $pitch_y} {
          if {[lsearch -exact $points [list $gx $gy]] < 0} {
            lappend more [list $gx $gy [expr {abs($gx - $px) + abs($gy - $py)}]]
          }
        }
      }
    }
    foreach point [lsort -integer -index 2 -unique $more] {
      lappend points [lrange $point 0 1]
    }
    set found ""
    foreach point $points {
      lassign $point x y
      if {$x % $pitch_x || $y % $pitch_y} continue
      # Via1 lengthwise on the pin shape under the point, and clear of the
      # cell's other Metal1
      set under ""
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set under $rect
          break
        }
      }
      if {$under eq ""} continue
      lassign $under x1 y1 x2 y2
      set candidates [expr {$y2 - $y1 > $x2 - $x1 ? {Via1_YY Via1_YX Via1_XY Via1_XX} : {Via1_XY Via1_XX Via1_YY Via1_YX}}]
      set via1 ""
      foreach candidate $candidates {
        set enclosure [lrange [lsearch -inline -index 0 [via_shapes $candidate $x $y] Metal1] 1 end]
        set clear 1
        foreach other $others {
          if {[gap $enclosure $other] < $m1_spacing} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set via1 $candidate
          break
        }
      }
      if {$via1 eq ""} continue
      set k [expr {$x / $pitch_x}]
      set j [expr {$y / $pitch_y}]
      foreach jog {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16} {
        set landing [expr {$k + $jog}]
        if {[node_value 0 $landing $j] != 0} continue
        if {$jog && [jog_covers_waiting $x [expr {$landing * $pitch_x}] $j $order]} continue
        set pads [concat [lsearch -all -inline -index 0 [via_shapes $via1 $x $y] Metal2] \
          [via_shapes Via2_YX $x $y] [via_shapes Via3_XY [expr {$landing * $pitch_x}] $y]]
        if {$jog} {
          lappend pads [list Metal3 [expr {min($x, $landing * $pitch_x) - 100}] [expr {$y - 100}] \
            [expr {max($x, $landing * $pitch_x) + 100}] [expr {$y + 100}]]
        }
        set clear 1
        foreach pad $pads {
          lassign $pad layer x1 y1 x2 y2
          if {$layer in {Metal2 Metal3} && ![shape_free $layer $x1 $y1 $x2 $y2 - $pad_spacing]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found [list $x $y $via1 $landing $j $pads]
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      lappend stack_faults "[$inst getName]/[[$iterm getMTerm] getName] of [$net getName]"
      continue
    }
    lassign $found x y via1 landing j pads
    if {$landing != $x / $pitch_x} {
      incr jogged
    }
    foreach pad $pads {
      lassign $pad layer x1 y1 x2 y2
      if {$layer in {Metal2 Metal3}} {
        add_shape $layer $x1 $y1 $x2 $y2 $id
      }
    }
    take_node 0 $landing $j $id

    set stacked($order) [list [$net getName] [list $iterm $x $y $via1 $landing $j]]
    dict for {row points} $waiting {
      dict set waiting $row [lsearch -all -inline -not -index 1 -exact $points $order]
    }
  }
}

# the stacks in the nets' and pins' own order, as the drawing expects
for {set order 0} {$order < [llength $pins]} {incr order} {
  if {[info exists stacked($order)]} {
    dict lappend stacks {*}$stacked($order)
  }
}
puts "trunks: [expr {[llength [concat {*}[dict values $stacks]]]}] pin stacks, $jogged with a Metal3 jog"
if {[llength $stack_faults]} {
  error "no clean stack for [llength $stack_faults] trunk pins: [lrange $stack_faults 0 19]"
}

# The way out of each landing is kept for its pin: the via up to Metal5,
# or where a supply strap covers Metal5 there, the Metal4 track to the
# nearest row clear of it. Without this, wires routed earlier closed some
# landings in.
dict for {name net_stacks} $stacks {
  set id [dict get $net_ids $name]
  foreach stack $net_stacks {
    lassign $stack iterm x y via1 landing j
    set exit ""
    foreach direction {1 -1} {
      for {set reach 0} {$reach <= 30} {incr reach} {
        set row [expr {$j + $direction * $reach}]
        if {[node_value 0 $landing $row] ni [list 0 $id]} break
        if {[node_value 1 $landing $row] == 0} {
          if {$exit eq "" || abs($row - $j) < abs($exit - $j)} {
            set exit $row
          }
          break
        }
      }
    }
    if {$exit ne ""} {
      for {set row [expr {min($j, $exit)}]} {$row <= max($j, $exit)} {incr row} {
        take_node 0 $landing $row $id
      }
      take_node 1 $landing $exit $id
    }
  }
}

# At the top, the partitions' other pins keep their way out: the track of
# each pin on its layer, and the tracks beside it, stay free of trunks for
# 20 tracks outward from the partition's edge, where the router takes their
# wires out. A trial top's clock trunk that turned on the track of the
# partition's test_mode pin, 0.5 um in front of it, left 14 shorts and
# spacing faults on Metal5 after detailed routing. A clock pin's own track
# is opened as far below.
set pin_reach 20
if {$level eq "top"} {
  foreach inst [find_partitions] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $trunks $net] >= 0} continue
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set sides [list [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0] \
        [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] depth dk dj
      set k [expr {($x + $pitch_x / 2) / $pitch_x}]
      set j [expr {($y + $pitch_y / 2) / $pitch_y}]
      set layer_name [expr {$dk ? "Metal5" : "Metal4"}]
      for {set step 0} {$step <= $pin_reach} {incr step} {
        foreach side {-1 0 1} {
          set nk [expr {$k + $step * $dk + ($dk ? 0 : $side)}]
          set nj [expr {$j + $step * $dj + ($dj ? 0 : $side)}]
          if {$nk < 0 || $nk >= $columns || $nj < 0 || $nj >= $rows} continue
          set index [expr {$nj * $columns + $nk}]
          if {[lindex $grid($layer_name) $index] == 0} {
            lset grid($layer_name) $index -1
          }
        }
      }
    }
  }
}

# Terminals other than cell pins: the block's clock ports and, at the top,
# the partitions' clock pins, each reached on Metal4 or Metal5 inside its
# pin shape, or by a via stack from a pin on Metal2 or Metal3.
set terminal_faults {}
set terminals {}
foreach net $trunks {
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] ix iy
    if {[$inst getOrient] ne "R0" && [$inst getOrient] ne "MY" && [$inst getOrient] ne "MX" && [$inst getOrient] ne "R180"} {
      error "[$inst getName] has orientation [$inst getOrient]"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        set master [$inst getMaster]
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {[$inst getOrient] in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
        }
        if {[$inst getOrient] in {MX R180}} {
          lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
        }
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$box getTechLayer] getName] \
          [expr {$ix + $x1}] [expr {$iy + $y1}] [expr {$ix + $x2}] [expr {$iy + $y2}] $inst]
      }
    }
  }
  foreach pin $pins {
    lassign $pin name layer x1 y1 x2 y2 inst
    set k [expr {(($x1 + $x2) / 2 + $pitch_x / 2) / $pitch_x}]
    set j [expr {(($y1 + $y2) / 2 + $pitch_y / 2) / $pitch_y}]
    set x [expr {$k * $pitch_x}]
    set y [expr {$j * $pitch_y}]
    if {$layer eq "Metal4" && $x - 100 >= $x1 && $x + 100 <= $x2} {
      set terminal [list 0 $k $j $name $layer $x1 $y1 $x2 $y2]
    } elseif {$layer eq "Metal5" && $y - 100 >= $y1 && $y + 100 <= $y2} {
      set terminal [list 1 $k $j $name $layer $x1 $y1 $x2 $y2]
    } elseif {$layer in {Metal2 Metal3} && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set terminal [list 0 $k $j $name $layer $x1 $y1 $x2 $y2]
    } else {
      lappend terminal_faults "$name of [$net getName] on $layer"
      continue
    }
    lassign $terminal layer_index k j
    set owner [dict get $net_ids [$net getName]]
    foreach layer_name $layer_names {
      lset grid($layer_name) [expr {$j * $columns + $k}] 0
    }
    take_node $layer_index $k $j $owner

    # A partition's pin lies on its edge, so the track from the pin out of
    # the partition and its spacing is opened on the pin's layer.
    if {$inst ne ""} {
      set box [$inst getBBox]
      set sides [list [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0] \
        [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] depth dk dj
      if {($layer_index == 0 && $dk) || ($layer_index == 1 && $dj)} {
        lappend terminal_faults "$name of [$net getName] on $layer leaves its partition across the layer's direction"
        continue
      }
      set steps [expr {($depth + $half_width + $trunk_spacing) / ($dk ? $pitch_x : $pitch_y) + 2}]
      if {$level eq "top"} {
        set steps [expr {max($steps, $pin_reach + 2)}]
      }
      for {set step 1} {$step <= $steps} {incr step} {
        set sk [expr {$k + $step * $dk}]
        set sj [expr {$j + $step * $dj}]
        lset grid([lindex $layer_names $layer_index]) [expr {$sj * $columns + $sk}] 0
        take_node $layer_index $sk $sj $owner
      }
    }
    dict lappend terminals [$net getName] $terminal
  }
}
if {[llength $terminal_faults]} {
  error "no grid point on [llength $terminal_faults] port or partition pins: $terminal_faults"
}

# Shortest path on the two layers from a set of sources to the net's tree,
# in steps of 0.06 um of wire: 7 a Metal4 track, 8 a Metal5 track, 50 a
# via. A node beside the net's own wire costs more, so that two pieces of
# one net do not run side by side. The estimate to the tree counts twice,
# which keeps the search narrow at the price of a slightly longer wire.
# The search stops at its window.
set step_cost {7 8}
set via_cost 50
set beside_cost 70
#
# With no goal, the search runs from the sources to any node of the tree,
# with an estimate to the tree's bounding box. Inside a large box that
# estimate is zero and the search spreads over the whole box: at the top a
# branch from the die centre to a west partition's clock buffer stopped at
# 800,000 nodes once the east branches had made the box 673 x 1,098 tracks.
# With a goal, the search runs from the sources (the tree) to that one node,
# with the exact estimate to it.
# A node of the net's tree one track across from this one, or diagonal to
# it, on the same layer (Metal4 runs upright, Metal5 across).
proc beside_own_wire {layer k j} {
  global tree plane columns
  foreach across {-1 1} {
    foreach along {-1 0 1} {
      if {$layer == 1} {
        set index [expr {$plane + ($j + $across) * $columns + $k + $along}]
      } else {
        set index [expr {($j + $along) * $columns + $k + $across}]
      }
      if {[info exists tree($index)] || $index == $::jumper_landing} {
        return 1
      }
    }
  }
  return 0
}

proc search {owner sources window limit {goal ""}} {
  global grid columns rows plane tree tree_box step_cost via_cost beside_cost layer_names
  lassign $window k_low j_low k_high j_high
  if {$goal eq ""} {
    lassign $tree_box tk1 tj1 tk2 tj2
  } else {
    set rest [expr {$goal % $plane}]
    set tk1 [expr {$rest % $columns}]
    set tj1 [expr {$rest / $columns}]
    set tk2 $tk1
    set tj2 $tj1
  }
  array set cost {}
  array set closed {}
  array set parent {}
  array set bucket {}
  set lowest ""
  foreach source $sources {
    set cost($source) 0
    set parent($source) -1
    set rest [expr {$source % $plane}]
    set j [expr {$rest / $columns}]
    set k [expr {$rest % $columns}]
    set estimate [expr {16 * ($k < $tk1 ? $tk1 - $k : ($k > $tk2 ? $k - $tk2 : 0)) + 14 * ($j < $tj1 ? $tj1 - $j : ($j > $tj2 ? $j - $tj2 : 0))}]
    lappend bucket($estimate) [list $source 0]
    if {$lowest eq "" || $estimate < $lowest} {
      set lowest $estimate
    }
  }
  set f $lowest
  set expanded 0
  set highest [expr {$f + 200000}]
  while {1} {
    while {![info exists bucket($f)]} {
      incr f
      if {$f > $highest} {
        return ""
      }
    }
    set entry [lindex $bucket($f) end]
    if {[llength $bucket($f)] == 1} {
      unset bucket($f)
    } else {
      set bucket($f) [lrange $bucket($f) 0 end-1]
    }
    lassign $entry current reached
    if {$reached != $cost($current) || [info exists closed($current)]} continue
    set closed($current) 1
    if {$goal eq "" ? [info exists tree($current)] : $current == $goal} {
      set path {}
      while {$current >= 0} {
        lappend path $current
        set current $parent($current)
      }
      return $path
    }
    if {[incr expanded] > $limit} {
      return ""
    }
    set layer [expr {$current / $plane}]
    set rest [expr {$current % $plane}]
    set j [expr {$rest / $columns}]
    set k [expr {$rest % $columns}]
    if {$layer == 0} {
      set moves [list [list 0 $k [expr {$j - 1}] 7] [list 0 $k [expr {$j + 1}] 7] [list 1 $k $j $via_cost]]
    } else {
      set moves [list [list 1 [expr {$k - 1}] $j 8] [list 1 [expr {$k + 1}] $j 8] [list 0 $k $j $via_cost]]
    }
    foreach move $moves {
      lassign $move next_layer nk nj step
      if {$nk < $k_low || $nk > $k_high || $nj < $j_low || $nj > $j_high} continue
      set next [expr {$next_layer * $plane + $nj * $columns + $nk}]
      # a branch that leaves its pin on Metal5 does not come back to it
      if {$next == $::jumper_landing} continue
      set value [lindex $grid([lindex $layer_names $next_layer]) [expr {$nj * $columns + $nk}]]
      if {$value != 0} {
        if {$value != $owner} continue
        if {![info exists tree($next)]} {
          # beside the net's own wire only in line with it, where the two
          # join: a wire one track across from it is 0.02 um (Metal5) or
          # 0.08 um (Metal4) away
          if {[beside_own_wire $next_layer $nk $nj]} continue
          incr step $beside_cost
        }
      }
      # a via needs both landings free
      if {$next_layer != $layer} {
        set other [lindex $grid([lindex $layer_names $layer]) [expr {$nj * $columns + $nk}]]
        if {$other != 0 && $other != $owner} continue
        # no step of one track across: the path may not come back onto a
        # layer one track beside where it left it
        set back $current
        set stepped 0
        for {set count 0} {$count < 4 && $back >= 0} {incr count} {
          if {$back / $plane == $next_layer} {
            set back_rest [expr {$back % $plane}]
            set bk [expr {$back_rest % $columns}]
            set bj [expr {$back_rest / $columns}]
            set across [expr {$next_layer == 1 ? abs($bj - $nj) : abs($bk - $nk)}]
            set along [expr {$next_layer == 1 ? abs($bk - $nk) : abs($bj - $nj)}]
            if {$across == 1 && $along <= 1} {
              set stepped 1
              break
            }
          }
          set back $parent($back)
        }
        if {$stepped} continue
      }
      # A node already expanded keeps its parent: the estimate weighs a
      # track more than a step costs, so a cheaper way to it can turn up
      # later, and giving it a new parent then would change the path behind
      # nodes already checked against it (one-track steps slipped through).
      if {[info exists closed($next)]} continue
      set total [expr {$reached + $step}]
      if {[info exists cost($next)] && $cost($next) <= $total} continue
      set cost($next) $total
      set parent($next) $current
      set estimate [expr {16 * ($nk < $tk1 ? $tk1 - $nk : ($nk > $tk2 ? $nk - $tk2 : 0)) + 14 * ($nj < $tj1 ? $tj1 - $nj : ($nj > $tj2 ? $nj - $tj2 : 0))}]
      # Each node is queued at its own cost and estimate, which can lie below
      # the bucket being expanded, since the estimate counts twice. Queued at
      # that bucket instead, every node that a straight run reached went in
      # one bucket, taken last in first, and a via, once the run had gained
      # its cost, was taken first: trunks left in stairs with a via every few
      # tracks, 611 vias on 2,141 um of the top's centre clock net, at 20 ohm
      # a cut 0.4 ns of wire delay at the fast corner.
      set key [expr {$total + $estimate}]
      lappend bucket($key) [list $next $total]
      if {$key < $f} {
        set f $key
      }
    }
  }
}

# Each trunk grows from its driver: the pin nearest to the tree joins it
# next. Short trunks go first, since the long ones have more room to bend.
proc terminal_node {terminal} {
  lassign $terminal layer k j
  node $layer $k $j
}

set order {}
foreach net $trunks {
  set name [$net getName]
  set points {}
  if {[dict exists $stacks $name]} {
    foreach stack [dict get $stacks $name] {
      lappend points [lrange $stack 4 5]
    }
  }
  if {[dict exists $terminals $name]} {
    foreach terminal [dict get $terminals $name] {
      lappend points [lrange $terminal 1 2]
    }
  }
  set ks [lmap point $points {lindex $point 0}]
  set js [lmap point $points {lindex $point 1}]
  lappend order [list $net [expr {[tcl::mathfunc::max {*}$ks] - [tcl::mathfunc::min {*}$ks] + [tcl::mathfunc::max {*}$js] - [tcl::mathfunc::min {*}$js]}]]
}

# Nets are routed in passes on a fresh grid. A net that found no route in
# one pass goes first in the next, ahead of those that closed it in.
set fresh(Metal4) $grid(Metal4)
set fresh(Metal5) $grid(Metal5)
set first {}
set widened 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set jumpers 0
  set jumper_faults {}
  set grid(Metal4) $fresh(Metal4)
  set grid(Metal5) $fresh(Metal5)
  set routes {}
  set route_faults {}
  set failed {}
  set sequence $first
  foreach entry [lsort -integer -index 1 $order] {
    if {[lsearch -exact $first [lindex $entry 0]] < 0} {
      lappend sequence [lindex $entry 0]
    }
  }
  foreach net $sequence {
    set faults {}
    set name [$net getName]
    set owner [dict get $net_ids $name]

    # driver first, then the other pins
    set starts {}
    set driver ""
    if {[dict exists $stacks $name]} {
      foreach stack [dict get $stacks $name] {
        set iterm [lindex $stack 0]
        set start [node 0 [lindex $stack 4] [lindex $stack 5]]
        set start_pin($start) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          set driver $start
        } else {
          lappend starts $start
        }
      }
    }
    if {[dict exists $terminals $name]} {
      foreach terminal [dict get $terminals $name] {
        set start [terminal_node $terminal]
        if {$driver eq "" && [llength [$net getBTerms]]} {
          set driver $start
        } else {
          lappend starts $start
        }
      }
    }
    if {$driver eq ""} {
      set driver [lindex $starts 0]
      set starts [lrange $starts 1 end]
    }

    array unset tree
    set tree($driver) 1
    set rest [expr {$driver % $plane}]
    set tree_box [list [expr {$rest % $columns}] [expr {$rest / $columns}] [expr {$rest % $columns}] [expr {$rest / $columns}]]
    set paths {}
    while {[llength $starts]} {
      set best ""
      foreach start $starts {
        set rest [expr {$start % $plane}]
        set k [expr {$rest % $columns}]
        set j [expr {$rest / $columns}]
        lassign $tree_box tk1 tj1 tk2 tj2
        set distance [expr {($k < $tk1 ? $tk1 - $k : ($k > $tk2 ? $k - $tk2 : 0)) + ($j < $tj1 ? $tj1 - $j : ($j > $tj2 ? $j - $tj2 : 0))}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $start $distance $k $j]
        }
      }
      lassign $best start distance k j
      set starts [lsearch -all -inline -not -exact $starts $start]

      # A pin over the antenna rule in an earlier pass leaves its landing
      # by a via up to Metal5, so that at Metal4's etch the gate sees only
      # its landing: the trunk's Metal4 behind the via joins the driver's
      # side first.
      set source $start
      if {[info exists start_pin($start)] && [info exists jumper_pin($start_pin($start))]} {
        set above [expr {$plane + $start % $plane}]
        set value [lindex $grid(Metal5) [expr {$start % $plane}]]
        if {($value == 0 || $value == $owner) && ![info exists tree($above)]} {
          set source $above
          set jumper_landing $start
          incr jumpers
        } else {
          lappend jumper_faults $start_pin($start)
        }
      }

      # from the pin to the tree in a narrow window, then from the whole
      # tree to the pin in a wide one
      set path ""
      foreach margin {40 400} {
        lassign $tree_box tk1 tj1 tk2 tj2
        set window [list [expr {max(0, min($k, $tk1) - $margin)}] [expr {max(0, min($j, $tj1) - $margin)}] \
          [expr {min($columns - 1, max($k, $tk2) + $margin)}] [expr {min($rows - 1, max($j, $tj2) + $margin)}]]
        if {$margin == 40} {
          set path [search $owner [list $source] $window 200000]
        } else {
          set path [search $owner [array names tree] $window 800000 $source]
        }
        if {$path ne ""} break
        incr widened
      }
      set jumper_landing -1
      if {$path ne "" && $source != $start} {
        if {[lindex $path 0] == $source} {
          set path [linsert $path 0 $start]
        } else {
          lappend path $start
        }
      }
      if {$path eq ""} {
        lappend faults "$name at column $k row $j"
        continue
      }
      lappend paths $path
      foreach step $path {
        set layer [expr {$step / $plane}]
        set rest [expr {$step % $plane}]
        set sk [expr {$rest % $columns}]
        set sj [expr {$rest / $columns}]
        set tree($step) 1
        take_node $layer $sk $sj $owner
        lassign $tree_box tk1 tj1 tk2 tj2
        set tree_box [list [expr {min($tk1, $sk)}] [expr {min($tj1, $sj)}] [expr {max($tk2, $sk)}] [expr {max($tj2, $sj)}]]
      }
    }
    # a net whose pins all share one landing has no path, only its node
    dict set routes $name [list $driver $paths]
    if {[llength $faults]} {
      lappend route_faults {*}$faults
      lappend failed $net
    }
  }
  puts "trunks: pass $pass, [llength $sequence] nets, [llength $route_faults] pins without a route, $widened searches widened, $jumpers of [array size jumper_pin] pins over the antenna rule left on Metal5"
  if {[llength $jumper_faults]} {
    error "no free Metal5 above the landing of [llength $jumper_faults] pins over the antenna rule: [lsort -unique $jumper_faults]"
  }
  if {[llength $route_faults]} {
    puts "trunks: without a route [lrange $route_faults 0 9]"
  }
  if {![llength $failed]} break
  foreach net $first {
    if {[lsearch -exact $failed $net] < 0} {
      lappend failed $net
    }
  }
  set first $failed
}
if {[llength $route_faults]} {
  error "no route for [llength $route_faults] trunk pins: [lrange $route_faults 0 19]"
}

# The drawn wires, one path a straight run, via or pin stack, as the
# detailed router writes its own. Runs end at every via and pin landing.
set rule [$block findNonDefaultRule longlife_trunk]
set layer_rules [list [$rule getLayerRule [$tech findLayer Metal4]] [$rule getLayerRule [$tech findLayer Metal5]]]
set encoder [odb::dbWireEncoder]
# Half the run of a wire of the layer's minimum width and area: its ends
# reach half the width past its points. A Metal4 stub at the rule's width
# needs only to exist.
foreach layer_name {Metal2 Metal3} {
  set layer [$tech findLayer $layer_name]
  set run [expr {[$layer getArea] * $units * $units / [$layer getWidth] - [$layer getWidth]}]
  set grid_step [$tech getManufacturingGrid]
  set patch($layer_name) [expr {int(ceil($run / 2.0 / $grid_step) + 1) * $grid_step}]
}
set stub [expr {2 * [$tech getManufacturingGrid]}]
set stubs 0
set length(Metal4) 0
set length(Metal5) 0
set via_count 0
foreach net $trunks {
  set name [$net getName]
  lassign [dict get $routes $name] driver paths
  set keys {}
  set edges {}
  set net_vias {}
  foreach path $paths {
    set previous ""
    foreach step $path {
      set layer [expr {$step / $plane}]
      set rest [expr {$step % $plane}]
      set k [expr {$rest % $columns}]
      set j [expr {$rest / $columns}]
      if {$previous ne ""} {
        lassign $previous player pk pj
        if {$player != $layer} {
          dict set keys 0,$k,$j 1
          dict set keys 1,$k,$j 1
          dict set net_vias $k,$j [list $k $j]
        } elseif {$layer == 0} {
          dict set edges 0 $k [expr {min($pj, $j)}] 1
        } else {
          dict set edges 1 $j [expr {min($pk, $k)}] 1
        }
      }
      set previous [list $layer $k $j]
    }
  }
  if {[dict exists $stacks $name]} {
    foreach stack [dict get $stacks $name] {
      dict set keys 0,[lindex $stack 4],[lindex $stack 5] 1
    }
  }
  if {[dict exists $terminals $name]} {
    foreach terminal [dict get $terminals $name] {
      lassign $terminal layer k j
      dict set keys $layer,$k,$j 1
    }
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire

  # straight runs, split at the keys
  foreach layer {0 1} {
    if {![dict exists $edges $layer]} continue
    set layer_name [lindex $layer_names $layer]
    dict for {line starts} [dict get $edges $layer] {
      set runs_of_line {}
      set run_start ""
      set previous ""
      foreach position [lsort -integer [dict keys $starts]] {
        if {$run_start ne "" && $position != $previous + 1} {
          lappend runs_of_line [list $run_start [expr {$previous + 1}]]
          set run_start ""
        }
        if {$run_start eq ""} {
          set run_start $position
        }
        set previous $position
      }
      lappend runs_of_line [list $run_start [expr {$previous + 1}]]
      foreach run $runs_of_line {
        lassign $run low high
        set cuts [list $low]
        for {set position [expr {$low + 1}]} {$position < $high} {incr position} {
          set key [expr {$layer == 0 ? "0,$line,$position" : "1,$position,$line"}]
          if {[dict exists $keys $key]} {
            lappend cuts $position
          }
        }
        lappend cuts $high
        for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
          set from [lindex $cuts $index]
          set to [lindex $cuts [expr {$index + 1}]]
          $encoder newPath [$tech findLayer $layer_name] $wire_type [lindex $layer_rules $layer]
          if {$layer == 0} {
            $encoder addPoint [expr {$line * $pitch_x}] [expr {$from * $pitch_y}]
            $encoder addPoint [expr {$line * $pitch_x}] [expr {$to * $pitch_y}]
            set length(Metal4) [expr {$length(Metal4) + ($to - $from) * $pitch_y}]
          } else {
            $encoder addPoint [expr {$from * $pitch_x}] [expr {$line * $pitch_y}]
            $encoder addPoint [expr {$to * $pitch_x}] [expr {$line * $pitch_y}]
            set length(Metal5) [expr {$length(Metal5) + ($to - $from) * $pitch_x}]
          }
        }
      }
    }
  }

  # A Metal4 landing with no run of its own is no larger than its vias'
  # enclosures, under the layer's minimum area; it gets a stub at the rule's
  # width.
  set landings [dict values $net_vias]
  if {[dict exists $stacks $name]} {
    foreach stack [dict get $stacks $name] {
      lappend landings [lrange $stack 4 5]
    }
  }
  foreach landing [lsort -unique $landings] {
    lassign $landing k j
    if {[dict exists $edges 0 $k $j] || [dict exists $edges 0 $k [expr {$j - 1}]]} continue
    $encoder newPath [$tech findLayer Metal4] $wire_type [lindex $layer_rules 0]
    $encoder addPoint [expr {$k * $pitch_x}] [expr {$j * $pitch_y}]
    $encoder addPoint [expr {$k * $pitch_x}] [expr {$j * $pitch_y + $stub}]
    incr stubs
  }

  # vias between Metal4 and Metal5
  dict for {key position} $net_vias {
    lassign $position k j
    $encoder newPath [$tech findLayer Metal4] $wire_type [lindex $layer_rules 0]
    $encoder addPoint [expr {$k * $pitch_x}] [expr {$j * $pitch_y}]
    $encoder addTechVia [$tech findVia Via4_YX]
    incr via_count
  }

  # pin stacks, without the rule, as the router draws them
  if {[dict exists $stacks $name]} {
    foreach stack [dict get $stacks $name] {
      lassign $stack iterm x y via1 landing j
      set landing_x [expr {$landing * $pitch_x}]
      $encoder newPath [$tech findLayer Metal1] $wire_type
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia $via1]
      $encoder newPath [$tech findLayer Metal2] $wire_type
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia Via2_YX]
      # the Metal2 between the vias at the layer's minimum area, upright
      $encoder newPath [$tech findLayer Metal2] $wire_type
      $encoder addPoint $x [expr {$y - $patch(Metal2)}]
      $encoder addPoint $x [expr {$y + $patch(Metal2)}]
      if {$landing_x != $x} {
        $encoder newPath [$tech findLayer Metal3] $wire_type
        $encoder addPoint $x $y
        $encoder addPoint $landing_x $y
      } else {
        # the Metal3 between the vias at the layer's minimum area, across
        $encoder newPath [$tech findLayer Metal3] $wire_type
        $encoder addPoint [expr {$x - $patch(Metal3)}] $y
        $encoder addPoint [expr {$x + $patch(Metal3)}] $y
      }
      $encoder newPath [$tech findLayer Metal3] $wire_type
      $encoder addPoint $landing_x $y
      $encoder addTechVia [$tech findVia Via3_XY]
    }
  }
  if {[dict exists $terminals $name]} {
    foreach terminal [dict get $terminals $name] {
      lassign $terminal layer k j pin pin_layer
      if {$pin_layer eq "Metal2"} {
        $encoder newPath [$tech findLayer Metal2] $wire_type
        $encoder addPoint [expr {$k * $pitch_x}] [expr {$j * $pitch_y}]
        $encoder addTechVia [$tech findVia Via2_YX]
        # the Metal3 between the vias at the layer's minimum area, across, as
        # at a cell's pin stack: the top's clk and pclk ports on Metal2 had
        # only the vias' enclosures there (2 minimum area faults at sign-off)
        $encoder newPath [$tech findLayer Metal3] $wire_type
        $encoder addPoint [expr {$k * $pitch_x - $patch(Metal3)}] [expr {$j * $pitch_y}]
        $encoder addPoint [expr {$k * $pitch_x + $patch(Metal3)}] [expr {$j * $pitch_y}]
      }
      if {$pin_layer in {Metal2 Metal3}} {
        $encoder newPath [$tech findLayer Metal3] $wire_type
        $encoder addPoint [expr {$k * $pitch_x}] [expr {$j * $pitch_y}]
        $encoder addTechVia [$tech findVia Via3_XY]
      }
    }
  }
  $encoder end
}
puts [format "trunks: drawn %.1f um on Metal4 and %.1f um on Metal5 with %d vias between them, as %s wire" \
  [expr {double($length(Metal4)) / $units}] [expr {double($length(Metal5)) / $units}] $via_count $wire_type]
puts [format "trunks: Metal2 and Metal3 at each pin stack %.3f um long, %d Metal4 stubs" \
  [expr {(2 * $patch(Metal2) + [[$tech findLayer Metal2] getWidth]) / double($units)}] $stubs]

write_db $build/6_trunks.odb

# The antenna rule on the drawn trunks, the only nets with a wire here. A
# trunk's long Metal4 run reaches the gate under it before its Metal5 joins
# the driver (a cumulative area ratio of 203 to 323 on six pins, against 200,
# once the trunks ran straight). The stage then runs again from the clock
# tree database, with each such pin's branch leaving it on Metal5, up to
# three passes in all. A diode beside the pin did not serve: its own stack
# joined the trunk over Metal5, so at Metal4's etch it was not on the gate.
# The report that check_antennas writes to a file appears only once the
# session ends, so its verbose log, every net's ratios, is read here.
set antenna_report $reports/trunks_antennas.rpt
tee -quiet -variable summary {check_antennas -verbose}
set file [open $antenna_report w]
puts $file $summary
close $file
if {![regexp {Found (\d+) net violations} $summary -> violated_nets]} {
  error "check_antennas gave no count of nets: [string range $summary end-500 end]"
}
set violators {}
set net_name ""
set pin_name ""
foreach line [split $summary \n] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    set pin_name ""
  } elseif {[regexp {^\s+Pin: +(\S+)} $line -> pin_name]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$net_name eq "" || $pin_name eq ""} {
      error "$antenna_report: a violation with no net or pin: $line"
    }
    # the report escapes brackets that the database's names may not have
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "$antenna_report: no net $net_name or pin $pin_name in the database"
    }
    set entry [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$entry ni $violators} {
      lappend violators $entry
    }
  }
}
set nets_seen [lsort -unique [lmap entry $violators {lindex $entry 0}]]
if {[llength $nets_seen] != $violated_nets} {
  error "$antenna_report lists [llength $nets_seen] nets over the antenna rule, check_antennas counted $violated_nets"
}
puts "trunks: [llength $violators] pins on $violated_nets drawn trunks over the antenna rule"
if {[llength $violators]} {
  set pass [expr {[info exists ::env(TRUNK_ANTENNA_PASS)] ? $::env(TRUNK_ANTENNA_PASS) + 1 : 2}]
  if {$pass > 3} {
    error "drawn trunks still over the antenna rule after 3 passes: $violators"
  }
  # one Tcl list a line: net and pin
  set pins_file $build/trunks_antenna_pins.$pass.txt
  set file [open $pins_file w]
  puts $file [join [lsort -unique [concat $antenna_pins $violators]] \n]
  close $file
  set ::env(TRUNK_ANTENNA_PINS) $pins_file
  set ::env(TRUNK_ANTENNA_PASS) $pass
  set log $build/logs/trunks_pass$pass.log
  puts "trunks: pass $pass of the stage, leaving on Metal5 [llength [split [string trim [exec cat $pins_file]] \n]] pins ($log)"
  if {[catch {exec openroad -threads [ord::thread_count] -exit [info script] > $log 2>@1} message]} {
    error "trunk stage pass $pass failed ($log): $message"
  }
  puts "trunks: pass $pass wrote $build/6_trunks.odb with no drawn trunk over the antenna rule"
}
