source flow/top_backend.tcl

top_open_checkpoint 5_dplace
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
set partitions [find_partitions]

# A buffer ahead of the given loads of a net, by default all of them. The
# new net then drives those loads, and the old one keeps its driver.
# insert_buffer appends a number to the names that it is given, so the new
# net is found from the instance that it returns. The buffer and its net
# must not share a name, which the netlist's readers refuse.
proc add_buffer {net cell location name {loads {}}} {
  if {![llength $loads]} {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  }
  set inst [insert_buffer -net $net -load_pins $loads -buffer_cell $cell -location $location \
    -buffer_name ${name}_buffer -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  return [[[$inst findITerm X] getNet] getName]
}

# partition clock pins come off the clock and return on the branches below
foreach inst $partitions {
  [$inst findITerm clk] disconnect
}

# The spine's own tree first, from the clock port, with the partitions off
# the clock. The tree builder takes the clock gates for macros, and
# clustering them like the registers keeps the gated branches balanced with
# the free ones. The kit's fanout limit of 8 binds the clock tree too.
# Clusters and dummy loads as in the partition's tree, but with
# sg13g2_buf_16 roots and sg13g2_buf_8 leaves. With the partition's
# sg13g2_buf_4, the top's registers spread over 0.69 ns at slow (0.47 ns
# with sg13g2_buf_16 roots), and the input of a sg13g2_buf_4 leaf on a long
# drawn trunk stayed over the antenna rule after the trunk stage's three
# passes.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -sink_clustering_buffer sg13g2_buf_8 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
  -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load

source flow/clock_leaves.tcl
merge_clock_leaves 8 100.0

source flow/clock_gates.tcl
hoist_clock_gates [$block findNet clk] 300 8 5 $reports/clock_gates.rpt
puts [exec cat $reports/clock_gates.rpt]

# The tree builder gives the registers and the clock gates a root each.
set spine_roots [get_pins -of_objects [get_nets clk] -filter "direction == input"]
puts "spine tree roots: [lmap pin $spine_roots {get_full_name $pin}]"

# Trunk from the clock pin north through the spine to the die centre, ahead
# of the tree's root. The tree builder would buffer a net again that a
# clock buffer already drives, which is why the trunk comes second.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set trunk_low [expr {[$core yMin] / double($units) + 4.0}]
set trunk_stages [expr {int(ceil(($centre_y - $trunk_low) / 450.0))}]
set centre clk
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set y [expr {$trunk_low + ($centre_y - $trunk_low) * $stage / $trunk_stages}]
  set name [expr {$stage == $trunk_stages ? "clock_centre" : "clock_trunk_$stage"}]
  set centre [add_buffer $centre sg13g2_buf_16 [list $trunk_x $y] $name]
}

# One branch buffer a partition, beside its clock pin in the spine. The
# global router takes a net that reaches a partition's clock pin for a leaf
# and routes it on Metal2 and Metal3, so the long run to the pin stays on the
# centre's net, which drives buffers only.
foreach inst $partitions {
  set name [$inst getName]
  set pin [$inst findITerm clk]
  $pin connect [$block findNet $centre]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set into_spine [expr {$pin_x < $centre_x ? 6 : -6}]
  add_buffer $centre sg13g2_buf_16 [list [expr {$pin_x + $into_spine}] $pin_y] clock_$name [get_pins $name/clk]
}

# The tree builder placed the delay buffers ahead of each root on the way
# from the clock port at the south edge. Fed from the die centre, the first
# of them ran 1 mm back south, and the free registers behind it came 0.34 ns
# after the gated ones. Each run of single-load buffers from the centre is
# therefore spread evenly on the line from the centre buffer to the first
# buffer that branches.
proc single_load {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "" : $iterm}
  }] ""]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
    return ""
  }
  return $load
}
set centre_driver ""
foreach iterm [[$block findNet $centre] getITerms] {
  if {[$iterm isOutputSignal]} {
    set centre_driver [$iterm getInst]
  }
}
lassign [$centre_driver getLocation] start_x start_y
set respread 0
foreach iterm [[$block findNet $centre] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clock_u_port* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set chain {}
  while {[set next [single_load $inst]] ne ""} {
    lappend chain $inst
    set inst $next
  }
  if {![llength $chain]} continue
  lassign [$inst getLocation] end_x end_y
  set count [llength $chain]
  for {set step 0} {$step < $count} {incr step} {
    set fraction [expr {($step + 1.0) / ($count + 1)}]
    [lindex $chain $step] setLocation [expr {int($start_x + ($end_x - $start_x) * $fraction)}] \
      [expr {int($start_y + ($end_y - $start_y) * $fraction)}]
    incr respread
  }
}
puts "$respread buffers ahead of the spine roots placed between the centre and their trees"

# The tree builder hangs a few registers on nets that also drive buffers,
# one level above the other registers, so these registers get a buffer of
# their own. A leaf net whose only other loads drive no net (the tree
# builder's dummy loads, when it placed them) keeps its registers: a buffer
# there put 50 registers one stage behind the rest and set the late end of
# the flat skew.
set count 0
foreach net [longlife_trunk_nets] {
  set registers {}
  set passes 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    if {[[$inst getMaster] isBlock]} {
      set passes 1
    } elseif {[$inst findITerm CLK] eq $iterm && ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend registers [$inst getName]/CLK
      set x [expr {$x + [lindex [$inst getLocation] 0]}]
      set y [expr {$y + [lindex [$inst getLocation] 1]}]
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set passes 1
        }
      }
    }
  }
  if {![llength $registers] || !$passes} continue
  set location [list [expr {double($x) / [llength $registers] / $units}] \
    [expr {double($y) / [llength $registers] / $units}]]
  insert_buffer -net [$net getName] -load_pins $registers -buffer_cell sg13g2_buf_8 \
    -location $location -buffer_name clkbuf_registers_$count -net_name clknet_registers_$count
  incr count
}
puts "$count register groups moved off trunks"

# Clock nets with more loads than the limit get one more level: the loads in
# groups of eight by location, each behind a buffer like the driver, so
# every load keeps the same number of stages. Buffers at every branch point
# (-branching_point_buffers_distance) would also keep the fanout, but they
# stretched the register tree by up to four levels and doubled the spread of
# the top's registers.
proc split_clock_net {net limit} {
  global units
  lassign [clock_loads $net] driver loads
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set master [[$driver getInst] getMaster]
  set cell [expr {[string match sg13g2_buf_* [$master getName]] ? [$master getName] : "sg13g2_buf_8"}]
  set points {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set points [lsort -integer -index 0 $points]
  set size [expr {int(ceil([llength $points] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / double([llength $members]) / $units}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double([llength $members]) / $units}]
    set pins [lmap point $members {
      set iterm [lindex $point 2]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell -location [list $x $y] \
      -buffer_name [$net getName]_split_buffer_$group -net_name [$net getName]_split_$group
  }
}
set split 0
foreach net [clock_fanout_over 8] {
  puts "[$net getName] drives [llength [lindex [clock_loads $net] 1]] clock loads, split"
  split_clock_net $net 8
  incr split
}
puts "$split clock nets split to a fanout of 8"
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# A partition's register arrivals behind its clock pin at one corner, in
# seconds, as measured when its view was written: earliest, mean, latest.
proc internal_latency {corner} {
  global abstract partition
  set file [open $abstract/${partition}_$corner.arrival]
  set line [gets $file]
  close $file
  if {![regexp {registers (\d+) earliest (\S+) mean (\S+) latest (\S+)} $line -> count earliest mean latest] || !$count} {
    error "$abstract/${partition}_$corner.arrival has no register arrivals: $line"
  }
  return [list [expr {$earliest * 1e-9}] [expr {$mean * 1e-9}] [expr {$latest * 1e-9}]]
}

# The same for the SRAM clock pins: earliest and latest, or nothing when
# the view gives none.
proc sram_latency {corner} {
  global abstract partition
  set file [open $abstract/${partition}_$corner.arrival]
  set text [read $file]
  close $file
  if {![regexp {srams (\d+) earliest (\S+) latest (\S+)} $text -> count earliest latest] || !$count} {
    return {}
  }
  return [list [expr {$earliest * 1e-9}] [expr {$latest * 1e-9}]]
}

proc pin_arrival {inst corner} {
  sta::worst_slack_cmd max
  set pin [get_pins [$inst getName]/clk]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
}

# Mean register arrival of the partitions at one corner: the pin arrival
# plus the internal latency.
proc partition_arrival {corner} {
  global partitions
  set internal [lindex [internal_latency $corner] 1]
  set sum 0
  foreach inst $partitions {
    set sum [expr {$sum + [pin_arrival $inst $corner] + $internal}]
  }
  return [expr {$sum / [llength $partitions]}]
}

# arrivals of the top's own clk registers at one corner, sorted
proc top_arrivals {corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [dict get $corners $corner]
  }
  return [lsort -real $values]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Balancing. Buffers go in ahead of the spine tree's root, one at a time,
# while one more narrows the window that spans the top's own registers and
# the partitions' registers at the slow corner, judged by the delay that the
# last one added (0.14 ns taken for the first). Release 1.3 balanced the
# means, but with the gated RTL the top's registers spread over 0.67 ns with
# a late tail, and equal means left 0.86 ns across both levels. Buffers, not
# delay cells, so that the delay scales across corners as the partitions'
# own trees do.
proc partition_window {corner} {
  global partitions
  lassign [internal_latency $corner] earliest mean latest
  set pins [lmap inst $partitions {pin_arrival $inst $corner}]
  return [list [expr {[tcl::mathfunc::min {*}$pins] + $earliest}] [expr {[tcl::mathfunc::max {*}$pins] + $latest}]]
}

proc window_spread {shift} {
  global window
  set values [top_arrivals slow]
  set low [expr {min([lindex $values 0] + $shift, [lindex $window 0])}]
  set high [expr {max([lindex $values end] + $shift, [lindex $window 1])}]
  return [expr {$high - $low}]
}

set target [partition_arrival slow]
set window [partition_window slow]
set step 0
set added 0.14e-9
while {[window_spread $added] < [window_spread 0]} {
  set before [mean [top_arrivals slow]]
  if {$step >= 60} {
    error [format "the spine's registers stay at %.3f ns against %.3f ns after %d delay buffers" \
      [expr {[mean [top_arrivals slow]] * 1e9}] [expr {$target * 1e9}] $step]
  }
  set feed [get_full_name [get_nets -of_objects [lindex $spine_roots 0]]]
  add_buffer $feed sg13g2_buf_4 [list [expr {$trunk_x + 6}] [expr {$centre_y - 4 - 4 * $step}]] clock_delay_$step \
    $spine_roots
  estimate_parasitics -placement
  set added [expr {[mean [top_arrivals slow]] - $before}]
  if {$added <= 0} {
    error "delay buffer $step made the top's registers no later"
  }
  puts [format "delay buffer %d: the top's registers at %.3f ns on average against %.3f ns" \
    $step [expr {[mean [top_arrivals slow]] * 1e9}] [expr {$target * 1e9}]]
  incr step
}
puts "$step delay buffers ahead of the spine tree"
detailed_placement
estimate_parasitics -placement

source flow/scan_reorder.tcl

# Insertion delay and skew across the levels at each corner, with each
# partition's registers at its pin arrival plus its internal latencies.
proc report_balance {name} {
  global reports partitions
  set file [open $reports/$name.balance.rpt w]
  foreach corner {slow fast} {
    set top [top_arrivals $corner]
    set low [lindex $top 0]
    set high [lindex $top end]
    puts $file [format "%s: %d top registers at %.3f to %.3f ns, mean %.3f" $corner [llength $top] \
      [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {[mean $top] * 1e9}]]
    lassign [internal_latency $corner] earliest internal latest
    set srams [sram_latency $corner]
    set all_low $low
    set all_high $high
    foreach inst $partitions {
      set arrival [pin_arrival $inst $corner]
      set first [expr {$arrival + $earliest}]
      set last [expr {$arrival + $latest}]
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
      set all_low [expr {min($all_low, $low)}]
      set all_high [expr {max($all_high, $high)}]
      set line [format "%s: %s clock pin at %.3f ns, registers at %.3f to %.3f ns" $corner [$inst getName] \
        [expr {$arrival * 1e9}] [expr {$first * 1e9}] [expr {$last * 1e9}]]
      if {[llength $srams]} {
        lassign $srams sram_first sram_last
        set all_low [expr {min($all_low, $arrival + $sram_first)}]
        set all_high [expr {max($all_high, $arrival + $sram_last)}]
        append line [format ", SRAM clock pins at %.3f to %.3f ns" [expr {($arrival + $sram_first) * 1e9}] \
          [expr {($arrival + $sram_last) * 1e9}]]
      }
      puts $file $line
    }
    puts $file [format "%s: partitions' mean register arrival %.3f ns, insertion delay at most %.3f ns, skew %.3f ns" \
      $corner [expr {[partition_arrival $corner] * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    if {[llength $srams]} {
      puts $file [format "%s: with the SRAM clock pins, insertion delay at most %.3f ns, skew %.3f ns" \
        $corner [expr {$all_high * 1e9}] [expr {($all_high - $all_low) * 1e9}]]
    }
  }
  close $file
  puts [exec cat $reports/$name.balance.rpt]
}
report_balance cts_unrepaired

# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_constraints

set trunks [top_trunk_rule]
estimate_parasitics -placement
report_timing_summary cts_unrepaired

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.06
detailed_placement
tee -file $reports/cts.check_placement.rpt {check_placement -verbose}

estimate_parasitics -placement
report_balance cts
report_clock_fanout cts
report_timing_summary cts
tee -file $reports/cts.area.rpt {report_design_area}
write_db $build/6_cts.odb
