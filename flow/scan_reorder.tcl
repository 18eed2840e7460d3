set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

source flow/scan_common.tcl

proc is_scan_register {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# A cell that a chain may pass through between registers: a buffer that
# repair put on a register's output net or at a port.
proc chain_buffer_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
      && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    error "the scan chain passes through [$inst getName], which is neither buffer nor scan register"
  }
  return [lindex $inputs 0]
}

# The scan register behind a net through buffers, or {} at a chain's start
proc register_behind {net} {
  while {[set driver [driver_of $net]] ne {}} {
    set inst [$driver getInst]
    if {[is_scan_register $inst]} {
      return $inst
    }
    set net [[chain_buffer_input $inst] getNet]
  }
  return {}
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Chains as the stitch left them, from the chain report. The port side of
# each chain's end is the first load, counted back from scan_out, on a net
# that also feeds other logic, or the load on the last register's own output
# net. Moving that load moves only what serves the scan output.
set chain_report [open $reports/scan_chains.rpt]
gets $chain_report
set chain_entries {}
while {[gets $chain_report line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend chain_entries [lrange $line 0 1]
  }
}
close $chain_report

set chains [dict create]
set walked [dict create]
foreach entry $chain_entries {
  lassign $entry bit domain
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set net [$out_port getNet]
  set tail $out_port
  set tail_found 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq {}} {
      error "scan_out\[$bit\] reaches no scan register"
    }
    set inst [$driver getInst]
    if {[is_scan_register $inst]} break
    set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
    if {$loads > 1} {
      set tail_found 1
    }
    if {!$tail_found} {
      set tail [chain_buffer_input $inst]
    }
    set net [[chain_buffer_input $inst] getNet]
  }

  set registers {}
  set predecessor [dict create]
  while {$inst ne {}} {
    if {[dict exists $walked $inst]} {
      error "[$inst getName] is on a chain twice"
    }
    dict set walked $inst $bit
    set registers [linsert $registers 0 $inst]
    set source [[$inst findITerm SCD] getNet]
    set previous [register_behind $source]
    dict set predecessor $inst $previous
    set inst $previous
  }
  set start_net $source
  while {[set driver [driver_of $start_net]] ne {}} {
    set start_net [[chain_buffer_input [$driver getInst]] getNet]
  }
  if {[$block findBTerm "scan_in\[$bit\]"] ni [$start_net getBTerms]} {
    error "chain on scan_out\[$bit\] does not start at scan_in\[$bit\]"
  }
  dict set chains $bit [dict create domain $domain registers $registers predecessor $predecessor \
    source $source tail $tail]
}

# Items that stay whole: a synchronizer's two stages, or one register.
# Each item has its centre, its clock leaf net on entry and on exit, and its
# registers.
proc chain_items {registers} {
  set items {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    set inst [lindex $registers $index]
    set members [list $inst]
    if {[string match *.meta_reg [$inst getName]]} {
      set second [lindex $registers [expr {$index + 1}]]
      if {$second eq {} || [[$second findITerm D] getNet] ne [[$inst findITerm Q] getNet]} {
        error "synchronizer stage [$inst getName] is not followed by its second stage"
      }
      lappend members $second
      incr index
    }
    lappend items [list [center_of $inst] [[[lindex $members 0] findITerm CLK] getNet] \
      [[[lindex $members end] findITerm CLK] getNet] $members]
  }
  return $items
}

# Early and late clock arrival of a pin at fast, where the shift paths have
# the least hold slack
sta::worst_slack_cmd max
set clock_pin_cache [dict create]
proc clock_pin_times {iterm} {
  global clock_pin_cache
  if {![dict exists $clock_pin_cache $iterm]} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 1] eq "fast" && [lindex $key 2] eq "rise"} {
          lappend times $time
        }
      }
    }
    dict set clock_pin_cache $iterm $times
  }
  return [dict get $clock_pin_cache $iterm]
}

# A leaf's path from the clock port: the output pins of the buffers and
# clock gates above it, ending at the clock pin of one of its registers
set leaf_paths [dict create]
proc leaf_path {net} {
  global leaf_paths
  if {![dict exists $leaf_paths $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_scan_register [$iterm getInst]]} break
    }
    set path [list $iterm]
    set tree_net $net
    while {[set driver [driver_of $tree_net]] ne {}} {
      set path [linsert $path 0 $driver]
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} break
      set tree_net [$input getNet]
    }
    dict set leaf_paths $net $path
  }
  return [dict get $leaf_paths $net]
}

# Hold at risk on a hop between two leaves: how much later the capture
# register is clocked than the launch register, with the early and late
# derates on the branches below the pin that the two share. Shift paths
# within one leaf keep about 0.19 ns of hold slack at fast and 0.52 ns at
# slow, so the fast corner decides, and a risk over 0.10 ns leaves less than
# the repair's margin of 0.06 ns once the routed clock has shifted a little.
proc hold_risk {from_leaf to_leaf} {
  if {$from_leaf eq $to_leaf} {
    return 0
  }
  set launch [leaf_path $from_leaf]
  set capture [leaf_path $to_leaf]
  set credit 0
  foreach a $launch b $capture {
    if {$a ne $b} break
    lassign [clock_pin_times $a] early late
    set credit [expr {$late - $early}]
  }
  expr {[lindex [clock_pin_times [lindex $capture end]] 1] - [lindex [clock_pin_times [lindex $launch end]] 0] - $credit}
}

# A hop with hold at risk is charged as 100 um of chain wire, against the
# one hold buffer that it would take.
set hold_tolerance 0.10e-9
set hold_charge [expr {100 * $dbu}]
proc hop_cost {from to from_leaf to_leaf} {
  global hold_tolerance hold_charge
  set cost [manhattan $from $to]
  if {[hold_risk $from_leaf $to_leaf] > $hold_tolerance} {
    incr cost $hold_charge
  }
  return $cost
}

# running sums of the hop costs along an order, forward and reversed
proc path_sums {order cost_name} {
  upvar $cost_name cost
  set forward {0}
  set backward {0}
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    lappend forward [expr {[lindex $forward end] + $cost($a,$b)}]
    lappend backward [expr {[lindex $backward end] + $cost($b,$a)}]
  }
  return [list $forward $backward]
}

# Groups of one leaf net in a chain, in an order that starts and ends near
# the chain's pins: nearest neighbour first, then reversed segments while
# that lowers wire and charge.
proc order_groups {centres leaves pin} {
  set count [llength $centres]
  for {set a 0} {$a < $count} {incr a} {
    set cost($a,pin) [manhattan [lindex $centres $a] $pin]
    set cost(pin,$a) $cost($a,pin)
    for {set b 0} {$b < $count} {incr b} {
      set cost($a,$b) [hop_cost [lindex $centres $a] [lindex $centres $b] \
        [lindex $leaves $a] [lindex $leaves $b]]
    }
  }

  set order {}
  set left {}
  for {set a 0} {$a < $count} {incr a} {
    lappend left $a
  }
  set here pin
  while {[llength $left]} {
    set best {}
    foreach group $left {
      if {$best eq {} || $cost($here,$group) < $cost($here,$best)} {
        set best $group
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here $best
  }

  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    lassign [path_sums $order cost] forward backward
    for {set i 0} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before [expr {$i == 0 ? "pin" : [lindex $order [expr {$i - 1}]]}]
        set after [expr {$j == $count - 1 ? "pin" : [lindex $order [expr {$j + 1}]]}]
        set first [lindex $order $i]
        set last [lindex $order $j]
        set old [expr {$cost($before,$first) + [lindex $forward $j] - [lindex $forward $i] + $cost($last,$after)}]
        set new [expr {$cost($before,$last) + [lindex $backward $j] - [lindex $backward $i] + $cost($first,$after)}]
        if {$new < $old - 1} {
          set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] \
            [lrange $order [expr {$j + 1}] end]]
          lassign [path_sums $order cost] forward backward
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

# Items in an order from one point to another: nearest neighbour, then
# reversed segments while that shortens the path.
proc open_path {items from to} {
  set path {}
  set here $from
  while {[llength $items]} {
    set best 0
    for {set k 1} {$k < [llength $items]} {incr k} {
      if {[manhattan $here [lindex $items $k 0]] < [manhattan $here [lindex $items $best 0]]} {
        set best $k
      }
    }
    lappend path [lindex $items $best]
    set here [lindex $items $best 0]
    set items [lreplace $items $best $best]
  }

  set count [llength $path]
  set points [concat [list $from] [lmap item $path {lindex $item 0}] [list $to]]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [lindex $points [expr {$i - 1}]]
        set after [lindex $points [expr {$j + 1}]]
        set old [expr {[manhattan $before [lindex $points $i]] + [manhattan [lindex $points $j] $after]}]
        set new [expr {[manhattan $before [lindex $points $j]] + [manhattan [lindex $points $i] $after]}]
        if {$new < $old} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr {$j + 1}] end]]
          set path [concat [lrange $path 0 [expr {$i - 2}]] [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]] \
            [lrange $path $j end]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $path
}

# wire from the pins through the items and back, in database units
proc items_wire {items pin} {
  set wire 0
  set previous $pin
  foreach item $items {
    incr wire [manhattan [lindex $item 0] $previous]
    set previous [lindex $item 0]
  }
  return [expr {$wire + [manhattan $previous $pin]}]
}

# leaf changes along a chain, and those with hold at risk beyond the tolerance
proc leaf_hops {items} {
  global hold_tolerance
  set changes 0
  set at_risk 0
  foreach from [lrange $items 0 end-1] to [lrange $items 1 end] {
    if {[lindex $from 2] eq [lindex $to 1]} continue
    incr changes
    if {[hold_risk [lindex $from 2] [lindex $to 1]] > $hold_tolerance} {
      incr at_risk
    }
  }
  return [list $changes $at_risk]
}

# reorder
set summary {}
set report {}
set unloaded {}
foreach entry $chain_entries {
  lassign $entry bit domain
  set chain [dict get $chains $bit]
  set registers [dict get $chain registers]
  set old_items [chain_items $registers]
  set in_pin [center_of [$block findBTerm "scan_in\[$bit\]"]]
  set out_pin [center_of [$block findBTerm "scan_out\[$bit\]"]]
  set pin [list [expr {([lindex $in_pin 0] + [lindex $out_pin 0]) / 2}] \
    [expr {([lindex $in_pin 1] + [lindex $out_pin 1]) / 2}]]

  set groups [dict create]
  foreach item $old_items {
    dict lappend groups [lindex $item 1] $item
  }
  set centres {}
  foreach leaf [dict keys $groups] {
    set members [dict get $groups $leaf]
    set x [tcl::mathop::+ {*}[lmap item $members {lindex $item 0 0}]]
    set y [tcl::mathop::+ {*}[lmap item $members {lindex $item 0 1}]]
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set group_order [order_groups $centres [dict keys $groups] $pin]

  # inside a group, the shortest path found from the last register placed
  # towards the next group
  set items {}
  set leaves [dict keys $groups]
  set from $pin
  for {set k 0} {$k < [llength $group_order]} {incr k} {
    set group [lindex $group_order $k]
    set to [expr {$k == [llength $group_order] - 1 ? $pin : [lindex $centres [lindex $group_order [expr {$k + 1}]]]}]
    set path [open_path [dict get $groups [lindex $leaves $group]] $from $to]
    lappend items {*}$path
    set from [lindex $path end 0]
  }

  # no chain ends on a synchronizer
  set single [lsearch -all -exact [lmap item $items {llength [lindex $item 3]}] 1]
  if {![llength $single]} {
    error "chain on scan_in\[$bit\] holds only synchronizers"
  }
  set move [lindex $single end]
  set items [concat [lreplace $items $move $move] [list [lindex $items $move]]]

  set order [concat {*}[lmap item $items {lindex $item 3}]]
  if {[llength $order] != [llength $registers] || [lsort $order] ne [lsort $registers]} {
    error "the new order of chain $bit does not hold the same registers"
  }

  # rewire the scan inputs, keeping paths whose predecessor is unchanged
  set predecessor [dict get $chain predecessor]
  set previous {}
  set source [dict get $chain source]
  foreach inst $order {
    if {[dict get $predecessor $inst] ne $previous} {
      set scan_input [$inst findITerm SCD]
      set old_net [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $source
      lappend unloaded $old_net
    }
    set source [[$inst findITerm Q] getNet]
    if {$source eq "NULL"} {
      error "[$inst getName] has no output net"
    }
    set previous $inst
  }
  if {$previous ne [lindex $registers end]} {
    set tail [dict get $chain tail]
    set old_net [$tail getNet]
    $tail disconnect
    $tail connect $source
    lappend unloaded $old_net
  }

  lassign [leaf_hops $old_items] old_changes old_late
  lassign [leaf_hops $items] new_changes new_late
  lappend summary [list $bit [llength $registers] [dict size $groups] $old_changes $new_changes $old_late $new_late \
    [expr {[items_wire $old_items $pin] / double($dbu)}] [expr {[items_wire $items $pin] / double($dbu)}]]
  set first [string map {\\ {}} [[lindex $order 0] getName]]
  set last [string map {\\ {}} [[lindex $order end] getName]]
  lappend report [list $bit $domain [llength $order] $first $last [expr {[items_wire $items $pin] / double($dbu)}]]
}

# Buffers that served only a moved scan input now drive nothing and go.
set removed 0
while {[llength $unloaded]} {
  set net [lindex $unloaded 0]
  set unloaded [lrange $unloaded 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [driver_of $net]
  if {$driver eq {}} continue
  set inst [$driver getInst]
  if {[is_scan_register $inst]} continue
  set input_net [[chain_buffer_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend unloaded $input_net
  incr removed
}

# Every scan register must be met exactly once on the way back from the
# scan outputs to the scan inputs.
set seen [dict create]
foreach entry $report {
  set bit [lindex $entry 0]
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set length 0
  while {[set inst [register_behind $net]] ne {}} {
    if {[dict exists $seen $inst]} {
      error "[$inst getName] is on two chains"
    }
    dict set seen $inst $bit
    incr length
    set net [[$inst findITerm SCD] getNet]
  }
  while {[set driver [driver_of $net]] ne {}} {
    set net [[chain_buffer_input [$driver getInst]] getNet]
  }
  if {[$block findBTerm "scan_in\[$bit\]"] ni [$net getBTerms]} {
    error "chain on scan_out\[$bit\] does not start at scan_in\[$bit\]"
  }
  if {$length != [lindex $entry 2]} {
    error "chain on scan_in\[$bit\] holds $length registers, not [lindex $entry 2]"
  }
}
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    incr stitched
  }
}
if {[dict size $seen] != $stitched} {
  error "[dict size $seen] of $stitched scan registers are on a chain"
}

set chain_file [open $reports/scan_chains.rpt w]
puts $chain_file [format "%-5s %-6s %6s %8s  %s" chain domain length wire_um "first and last register"]
foreach entry $report {
  lassign $entry bit domain length first last wire
  puts $chain_file [format "%-5d %-6s %6d %8.0f  %s %s" $bit $domain $length $wire $first $last]
}
close $chain_file

set chain_file [open $reports/scan_reorder.rpt w]
puts $chain_file [format "%-5s %6s %6s %15s %15s %15s" chain length leaves "leaf changes" "hold at risk" "wire um"]
foreach entry $summary {
  lassign $entry bit length leaves old_changes new_changes old_late new_late old_wire new_wire
  puts $chain_file [format "%-5d %6d %6d %7d %7d %7d %7d %7.0f %7.0f" $bit $length $leaves \
    $old_changes $new_changes $old_late $new_late $old_wire $new_wire]
}
close $chain_file
puts [exec cat $reports/scan_reorder.rpt]
puts "$stitched scan registers reordered by clock leaf on [llength $report] chains, $removed chain buffers removed"
estimate_parasitics -placement
