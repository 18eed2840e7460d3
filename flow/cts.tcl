source flow/stage.tcl

open_checkpoint 5_dplace
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDefUnits]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers that capture their outputs. Their clock pins are
# taken off the clock here and hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
    lappend srams $inst
  }
}

# The kit's fanout limit of 8 binds the clock tree too. The tree builder
# takes the clock gates for macros, and clustering them like the registers
# keeps the gated branches balanced with the free ones.
#
# Leaves of up to 8 registers within 100 um on sg13g2_buf_4, and no dummy
# loads. With leaves of 5.5 registers on average within 60 um, on
# sg13g2_buf_8 and sg13g2_buf_16, and 298 dummy loads, the tree drew 8.7 of
# the partition's 35.9 mW. Each gated net's root is a sg13g2_buf_4 as well,
# which loads the clock gate's weak output less than a sg13g2_buf_16.
clock_tree_synthesis -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
  -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load

source flow/clock_leaves.tcl
merge_clock_leaves 8 100.0

# root buffer at the clock pin, so that the port drives one short net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_location [list [expr {double([$pin_box xMin]) / $units - 8}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]]
insert_buffer -net clk -buffer_cell sg13g2_buf_16 -location $root_location \
  -buffer_name clock_root_buffer -net_name clock_root
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
[[$root_buffer findITerm X] getNet] setSigType CLOCK

# The tree builder leaves a short branch without a buffer at its branch
# point, so on a compact gated group (ingress.output_clk) one buffer drove
# the sixteen buffers below it. Such a buffer is split into clones of the
# same cell that share its loads by position, which keeps the depth of the
# branch.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_buffers {} {
  set buffers {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*"] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend buffers [sta::sta_to_db_inst [$pin instance]]
    }
  }
  return $buffers
}

set split 0
foreach inst [clock_buffers] {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads [clock_loads $net]
  if {[llength $loads] <= 8} continue
  set parent [[$inst findITerm A] getNet]
  set groups [expr {([llength $loads] + 7) / 8}]
  if {[llength [clock_loads $parent]] + $groups - 1 > 8} {
    error "[$inst getName] drives [llength $loads] loads, and its input net has no room for clones"
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {$group == 0} {
      set driver $inst
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
      set clone_net [odb::dbNet_create $block [$net getName]_split$group]
      $clone_net setSigType CLOCK
      [$driver findITerm A] connect $parent
      [$driver findITerm X] connect $clone_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    set x 0
    set y 0
    foreach iterm $members {
      incr x [lindex [[$iterm getInst] getLocation] 0]
      incr y [lindex [[$iterm getInst] getLocation] 1]
    }
    $driver setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $driver setPlacementStatus PLACED
  }
  incr split
}
global_connect
puts "$split clock buffers split to a fanout of 8"

source flow/clock_gates.tcl
hoist_clock_gates [[$root_buffer findITerm X] getNet] 300 8 5 $reports/clock_gates.rpt
puts [exec cat $reports/clock_gates.rpt]

# Every clock net on the free part of the tree, from the root down to the
# first clock gates, that drives only buffers and clock gates and has room
# for one more. The nets above the gates count, because with the egress
# gated no net of buffers alone lies within 300 um of its SRAMs.
proc free_trunk_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads [clock_loads $net]
    set trunk 1
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {$master ne "sg13g2_slgcp_1"} {
        set trunk 0
      }
    }
    if {$trunk && [llength $loads] < 8} {
      lappend found $net
    }
  }
  return $found
}

proc arrival {pin corner} {
  sta::worst_slack_cmd max
  dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner
}

# timing pins of the clock buffers' outputs, by their database terminals
set buffer_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_buf_*"] -filter "direction == output"] {
  dict set buffer_pins [sta::sta_to_db_pin $pin] $pin
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The timer's own edits keep the estimated parasitics in step.
proc trunk_net {net} {
  get_nets -of_objects [dict get $::buffer_pins [driver $net]]
}

proc move_input {iterm net} {
  set pin [get_pins [[$iterm getInst] getName]/A]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [trunk_net $net] $pin
}

# register arrivals at one corner: minimum, mean and maximum
proc register_window {corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [dict get $corners $corner]
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# Each SRAM takes its clock through a buffer of its own, just outside the
# halo at its clock pin, from the free trunk nearby whose arrival puts the
# pin closest to the mean register arrival, so that the skew of the
# partition stays that of its registers. The SRAMs' hold of 1.05 ns at slow
# is left to repair at their inputs. A target 0.05 ns ahead of the mean put
# the pins up to 7 ps ahead of the earliest register at global route, where
# their trunks on Metal4 and Metal5 come out faster than estimated here.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [register_window slow] earliest mean latest
set target $mean
set trunks [free_trunk_nets [[$root_buffer findITerm X] getNet]]

set file [open $reports/sram_clock.rpt w]
puts $file [format "registers %.3f to %.3f ns at slow, mean %.3f, target %.3f, %d free trunk nets" \
  [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$mean * 1e9}] [expr {$target * 1e9}] [llength $trunks]]
set metal5_bands {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      lappend metal5_bands [list [$wire yMin] [$wire yMax]]
    }
  }
}
foreach sram $srams {
  set clock_pin [$sram findITerm A_CLK]
  set box [$clock_pin getBBox]
  set side [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 + $side * 24 * $units}]

  # Clear of the Metal5 straps, since a long trunk to the buffer's input can
  # break the antenna rule, and the trunk stage then leaves the input by a
  # via to Metal5 (ingress.array_high on a trunk from 600 um away).
  set order [expr {$side > 0 ? "-increasing" : "-decreasing"}]
  foreach band [lsort -integer -index 0 $order $metal5_bands] {
    lassign $band low high
    if {$y + 2 * $units > $low && $y - 2 * $units < $high} {
      set y [expr {$side > 0 ? $high + 2 * $units : $low - 2 * $units}]
    }
  }

  # Beside gated logic the free trunks are few, and the nearest can be 1 ns
  # early, so the search widens until a trunk comes within 0.1 ns of the
  # target with the first guess of the buffer's delay.
  foreach reach {300 600 1000} {
    set candidates {}
    foreach net $trunks {
      if {[llength [clock_loads $net]] >= 8} continue
      set driver [driver $net]
      set location [[$driver getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $reach * $units} {
        lappend candidates [list $net [arrival [dict get $buffer_pins $driver] slow]]
      }
    }
    set close [lmap candidate $candidates {
      expr {abs([lindex $candidate 1] + 0.2e-9 - $target) < 0.1e-9 ? 1 : [continue]}
    }]
    if {[llength $close]} break
  }
  if {![llength $candidates]} {
    error "[$sram getName]: no free trunk within 1000 um of its clock pin"
  }

  # first guess with a buffer delay of 0.2 ns, then with the delay measured
  set first [lindex [lsort -real -index 1 [lmap candidate $candidates {
    list [lindex $candidate 0] [expr {abs([lindex $candidate 1] + 0.2e-9 - $target)}]
  }]] 0 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [$sram getName].clock_buffer]
  set clock_net [odb::dbNet_create $block [$sram getName].clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  $clock_pin connect $clock_net
  [$buffer findITerm A] connect $first
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  set buffer_input [$buffer findITerm A]

  set tried {}
  set net $first
  set best ""
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set reached [arrival [get_pins [$sram getName]/A_CLK] slow]
    set delay [expr {$reached - [arrival [dict get $buffer_pins [driver $net]] slow]}]
    dict set tried [$net getName] $reached
    if {$best eq "" || abs($reached - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $reached]
    }
    if {abs($reached - $target) < 0.05e-9} break
    set next ""
    foreach candidate [lsort -real -index 1 [lmap candidate $candidates {
      list [lindex $candidate 0] [expr {abs([lindex $candidate 1] + $delay - $target)}]
    }]] {
      if {![dict exists $tried [[lindex $candidate 0] getName]]} {
        set next [lindex $candidate 0]
        break
      }
    }
    if {$next eq ""} break
    move_input $buffer_input $next
    set net $next
  }
  lassign $best net reached
  if {$net ne [$buffer_input getNet]} {
    move_input $buffer_input $net
  }

  # a pin still early gets a smaller buffer
  set cell sg13g2_buf_8
  foreach smaller {sg13g2_buf_4 sg13g2_buf_2} {
    if {$reached > $target - 0.05e-9} break
    replace_cell [get_cells [$sram getName].clock_buffer] $smaller
    estimate_parasitics -placement
    set now [arrival [get_pins [$sram getName]/A_CLK] slow]
    if {abs($now - $target) >= abs($reached - $target)} {
      replace_cell [get_cells [$sram getName].clock_buffer] $cell
      break
    }
    set reached $now
    set cell $smaller
  }
  puts $file [format "%s on %s through %s at %.3f ns, %d of %d nets tried" [$sram getName] [$net getName] \
    $cell [expr {$reached * 1e9}] [dict size $tried] [llength $candidates]]
}
close $file
estimate_parasitics -placement

# The tree builder hangs a few registers on nets that also drive buffers.
# The global router takes such a net for a leaf and leaves it on the lower
# layers, so these registers get a buffer of their own, which also brings
# them down to the level of their neighbours.
set count 0
set moved 0
foreach net [longlife_trunk_nets] {
  set registers {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
    if {[$inst findITerm CLK] eq $iterm && ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend registers $iterm
      set x [expr {$x + [lindex [$inst getLocation] 0]}]
      set y [expr {$y + [lindex [$inst getLocation] 1]}]
    }
  }
  if {![llength $registers]} continue
  set location [list [expr {double($x) / [llength $registers] / $units}] \
    [expr {double($y) / [llength $registers] / $units}]]
  insert_buffer -load_pins [lmap iterm $registers {expr {"[[$iterm getInst] getName]/CLK"}}] \
    -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name clkbuf_registers_$count -net_name clknet_registers_$count
  [[lindex $registers 0] getNet] setSigType CLOCK
  incr count
  incr moved [llength $registers]
}
puts "$moved registers moved off $count trunks"

source flow/scan_reorder.tcl

# Register clock arrivals at each corner, those of the SRAM clock pins,
# the spread over both, and the largest fanout in the clock tree
proc report_insertion_delay {name} {
  global reports srams
  set file [open $reports/$name.insertion.rpt w]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $arrivals {
      lappend values [expr {[dict get $corners $corner] * 1e9}]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $file [format "%s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f, spread %.3f" \
      $corner [llength $values] [lindex $values 0] [lindex $values end] $mean \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    set sinks $values
    foreach sram $srams {
      set time [expr {[arrival [get_pins [$sram getName]/A_CLK] $corner] * 1e9}]
      lappend sinks $time
      puts $file [format "%s: %s/A_CLK at %.3f ns" $corner [$sram getName] $time]
    }
    set sinks [lsort -real $sinks]
    puts $file [format "%s: registers and SRAM clock pins %.3f to %.3f ns, spread %.3f" \
      $corner [lindex $sinks 0] [lindex $sinks end] [expr {[lindex $sinks end] - [lindex $sinks 0]}]]
  }
  set widest 0
  foreach inst [clock_buffers] {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [llength [clock_loads $net]]
    if {$loads > $widest} {
      set widest $loads
      set driver [$inst getName]
    }
  }
  puts $file "largest clock buffer fanout $widest ($driver)"
  close $file
  puts [exec cat $reports/$name.insertion.rpt]
  return $widest
}

# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_constraints

set trunks [longlife_trunk_rule]
detailed_placement
estimate_parasitics -placement
report_insertion_delay cts_unrepaired
report_timing_summary cts_unrepaired

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.06

# With 219 gates the trunks' cells sit close together, and the trunk stage
# found no clean via stack for 7 pins of buffers beside their gates, two of
# them abutting root buffers of neighbouring gated branches. A site on
# either side of every clock buffer and gate leaves room for the stacks.
set trunk_cells {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend trunk_cells [[$iterm getInst] getName]
    }
  }
}
set_placement_padding -masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_slgcp_1} -left 1 -right 1

# A Metal4 strap pair with the rail vias below it closed the one access
# point of 5 buffers' inputs to a via stack, so the cells on trunks move
# out from under the straps before legalization.
set bands {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal4"} continue
      if {[$wire yMax] - [$wire yMin] < 100 * $units} continue
      lappend bands [list [expr {[$wire xMin] - 2 * $units}] [expr {[$wire xMax] + 2 * $units}]]
    }
  }
}
# a strap pair makes one band
set merged {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged $band
  }
}
set bands $merged

proc move_off_straps {names bands} {
  set block [ord::get_db_block]
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band low high
      if {[$box xMax] <= $low || [$box xMin] >= $high} continue
      set left [expr {$low - [$box getDX] - 3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
      set right [expr {$high + 3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
      set x [expr {[$box xMin] - $left < $right - [$box xMin] ? $left : $right}]
      $inst setLocation $x [$box yMin]
      incr moved
      break
    }
  }
  return $moved
}
set moved_off [move_off_straps [lsort -unique $trunk_cells] $bands]
puts "$moved_off cells on trunks moved off [llength $bands] Metal4 straps"
detailed_placement

# Legalization puts some back under a strap, so each of those takes the
# place and orientation of the nearest cell at least as wide, within 60 um
# along the row and 20 um across it, that stands clear of every band and is
# on no trunk. That cell goes where the trunk cell was, and is legalized
# with every trunk cell held in place. Without the limit, a clock buffer
# with no cell of its own width close by went 340 um away and its
# registers came 0.5 ns late.
proc under_strap {box bands} {
  foreach band $bands {
    lassign $band low high
    if {[$box xMax] > $low && [$box xMin] < $high} {
      return 1
    }
  }
  return 0
}
set on_trunks [dict create]
foreach name $trunk_cells {
  dict set on_trunks $name 1
}
set clear {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE" || [dict exists $on_trunks [$inst getName]]} continue
  set box [$inst getBBox]
  if {[under_strap $box $bands]} continue
  lappend clear [list $inst [$box xMin] [$box yMin] [$box getDX]]
}
set swapped 0
set taken [dict create]
foreach name [lsort -unique $trunk_cells] {
  set inst [$block findInst $name]
  if {[$inst isFixed]} continue
  set box [$inst getBBox]
  if {![under_strap $box $bands]} continue
  set best ""
  foreach entry $clear {
    lassign $entry other x y width
    if {$width < [$box getDX] || [dict exists $taken $other]} continue
    set across [expr {abs($y - [$box yMin])}]
    set along [expr {abs($x - [$box xMin])}]
    if {$across > 20 * $units || $along > 60 * $units} continue
    set cost [list [expr {$along + $across}] $width]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] ||
        ([lindex $cost 0] == [lindex $best 1 0] && $width < [lindex $best 1 1])} {
      set best [list $other $cost]
    }
  }
  if {$best eq ""} continue
  set other [lindex $best 0]
  set here [$inst getLocation]
  set there [$other getLocation]
  set orient [$inst getOrient]
  $inst setOrient [$other getOrient]
  $other setOrient $orient
  $inst setLocation {*}$there
  $other setLocation {*}$here
  dict set taken $other 1
  incr swapped
}
set held {}
foreach name [lsort -unique $trunk_cells] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set left_under 0
foreach name [lsort -unique $trunk_cells] {
  set inst [$block findInst $name]
  if {![$inst isFixed] && [under_strap [$inst getBBox] $bands]} {
    incr left_under
  }
}
puts "$swapped cells on trunks swapped out from under the straps, $left_under left under them"
set_placement_padding -masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_slgcp_1} -left 0 -right 0
check_placement

set file [open $reports/trunks.rpt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  puts $file "[$net getName] [[$net getNonDefaultRule] getName] [llength [$net getITerms]] pins"
}
close $file

estimate_parasitics -placement
set widest [report_insertion_delay cts]
tee -file $reports/cts.skew.rpt {report_clock_skew -digits 3}
report_timing_summary cts
tee -file $reports/cts.area.rpt {report_design_area}
if {$widest > 8} {
  error "a clock buffer drives $widest loads, more than the kit's 8"
}
write_db $build/6_cts.odb
