# ECO_LEVEL=top runs the stage on the top, whose stage procs differ and whose
# routed database already holds fill.
set level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "port"}]
set ::clock_tree_built 1
if {$level eq "top"} {
  source flow/top_backend.tcl
  top_open_checkpoint 8_droute
  set trunk_rule top_trunk_rule
} elseif {$level eq "port"} {
  source flow/stage.tcl
  open_checkpoint 8_droute
  set trunk_rule longlife_trunk_rule
} else {
  error "ECO_LEVEL is $level, not port or top"
}
source flow/trunk_wires.tcl
read_corner_wire_rc
set block [ord::get_db_block]

# timing and electrical figures for the report at the end
proc eco_figures {name} {
  global reports
  report_timing_summary $name
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set check ""
  foreach line [split $checks \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
    if {[string match "*(VIOLATED)*" $line]} {
      dict incr counts $check
    }
  }
  tee -quiet -variable checks {report_check_types -max_slew -digits 3}
  set least -
  if {[regexp -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+)} $checks -> pin slack]} {
    set least "$slack $pin"
  }
  return [dict create \
    "setup WNS (ns)" [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    "setup TNS (ns)" [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
    "hold WNS (ns)" [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    "hold TNS (ns)" [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]] \
    "slew violations" [dict get $counts slew] \
    "capacitance violations" [dict get $counts capacitance] \
    "fanout violations" [dict get $counts fanout] \
    "least slew slack (ns)" $least]
}

# Fill goes while cells are added, and comes back before the new routes.
# It goes ahead of the parasitics, since the resizer stopped with EST-0104
# on the top's filled database when fill was removed after them.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set filled 1
    break
  }
}
if {$filled} {
  remove_fillers
}

# Extracted parasitics, as sign-off reads them at slow and fast. They are
# read over placement estimates, so that nets which the repair makes or
# changes get estimates again. Read alone, they left such nets with no wire,
# and a buffer with 400 um of wire to an SRAM input broke its 0.6 ns limit.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_droute.$corner.spef
}
set before [eco_figures eco_unrepaired]

# Each net's pins, and each cell's master and place, to find afterwards the
# nets that the repair touched.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

set trunks [$trunk_rule]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set drawn [longlife_trunk_shapes $trunks]
# Held through the whole stage, as in the routing stages (flow/trunk_wires.tcl):
# the incremental global route takes a net with a wire and no guides for a
# net to route, and destroys its wire. The extracted parasitics of the trunks
# stay with the timer while they are held.
longlife_hold_trunks $trunks
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental

# A data net that the global router took round the crowded centre of the top
# keeps its extracted transition after repair_design, which buffers along the
# straight line between the pins and judges the new nets by estimates. At the
# top's rerun from detailed route, a flop drove two loads 363 um away over a
# 1.7 mm detour at 1.22 ns, and the repair left it there; the scan enable's
# leaf nets to the clock gates stood at 1.01 ns after the repair and its new
# routes. Each data net whose extracted transition is over 0.9 ns therefore
# first gets a strong buffer beside its driver, which drives its pins more
# than 60 um away, diodes included, so that a detour of the new route stays
# within the limit of 1.0 ns.
set_max_transition 0.9 [current_design]
tee -quiet -variable slews {report_check_types -max_slew -violators}
set_max_transition 1.0 [current_design]
set slow_nets [dict create]
foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [sta::is_clock $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set slow_nets [get_full_name $net] $net
}
# Pins are taken as the timer's objects, since the database's escaped names
# do not find them. The new nets' names differ from the buffers': a net that
# took a buffer's name (eco_far14344) was read from the SPEF in part, since
# its nodes (eco_far14344:46) read as pins of that buffer.
set micron [$block getDbUnitsPerMicron]
set far_buffers 0
dict for {name net} $slow_nets {
  set driver {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $pin $iterm]
    }
  }
  if {$driver eq {}} continue
  set driver_type [[[$driver getInst] getMaster] getType]
  if {$driver_type eq "CORE"} {
    lassign [[$driver getInst] getLocation] x y
  } elseif {[string match BLOCK* $driver_type]} {
    # A partition's or an SRAM's output gets its buffer at the pin, and
    # legalisation takes it out of the block. In the whole run at ee1f306 a
    # partition's scan output drove 1.37 ns into a buffer 484 um south of
    # it, across the top's centreline.
    lassign [$driver getAvgXY] found x y
    if {!$found} continue
  } else {
    continue
  }
  # A held load, such as a clock gate's enable, stays on the driver's net,
  # since insert_buffer stops on it (RSZ-3006); repair_design sees the net
  # again below.
  set far {}
  foreach load $loads {
    lassign $load pin iterm
    if {[[$iterm getInst] isDoNotTouch]} continue
    lassign [[$iterm getInst] getLocation] lx ly
    if {abs($lx - $x) + abs($ly - $y) > 60 * $micron} {
      lappend far $pin
    }
  }
  if {$far eq {}} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $far \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_far -net_name eco_far_net
  incr far_buffers
}
puts "eco: [dict size $slow_nets] data nets over 0.9 ns on their extracted wires, $far_buffers buffered at their drivers"

# Nets that the top's detailed route left over the antenna rule. One that a
# partition drives gets a buffer at the partition's pin, whose output
# diffusion then holds the long wire. Any other gets a buffer beside each
# pin over the rule, with the larger input gate of a sg13g2_buf_4 at the end
# of the long wire.
set antenna_buffers 0
if {[file exists $build/8_droute.antenna_nets]} {
  set file [open $build/8_droute.antenna_nets]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {$line eq ""} continue
    set pins [lassign $line name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "8_droute.antenna_nets names $name, which is not a net"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      error "$name has no driver"
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      lassign [$driver getAvgXY] found x y
      set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set timing_net [get_nets -of_objects $driver_pin]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $timing_net \
        -load_pins [get_pins -of_objects $timing_net -filter "direction == input"] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco_antenna -net_name eco_antenna_net
      incr antenna_buffers
      continue
    }
    if {![llength $pins]} {
      error "8_droute.antenna_nets gives no pin over the rule for $name"
    }
    foreach pin_name $pins {
      set sink_pin [get_pins -quiet $pin_name]
      if {[llength $sink_pin] != 1 || [[sta::sta_to_db_pin $sink_pin] getNet] ne $net} {
        error "8_droute.antenna_nets names $pin_name, which is no pin of $name"
      }
      lassign [[sta::sta_to_db_pin $sink_pin] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $sink_pin] -load_pins $sink_pin \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco_antenna -net_name eco_antenna_net
      incr antenna_buffers
    }
  }
}
puts "eco: $antenna_buffers buffers on nets over the antenna rule"

# Nets that the repair makes carry placement estimates until the extraction
# at the end, so the slew and capacitance margins stay as at placement. The
# hold margin covers the flow's single session with both corners, which reads
# hold at fast a few ps apart from sign-off. The hold buffers are repaired
# like every other new cell.
set gates [longlife_free_trunk_gates $trunks]
repair_design -slew_margin 10 -cap_margin 10
# Buffers are not removed here: with diodes at the partition's inputs, their
# loads and the SRAM inputs, the setup repair stopped with GRT-0703 (no
# segment of the routing at the pin position) at its first endpoint, and it
# ran through with -skip_buffer_removal on the same routed database.
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.02 -skip_buffer_removal
repair_design -slew_margin 10 -cap_margin 10


# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The placement check reads a held trunk's special shapes, its pin stack
# over each cell that it reaches, as a blocked layer: DPL-0010 on all 1,332
# cells on the partition's trunks, which pass with the trunks' regular wires
# (probe on the routed database of the partition at 9b5bea5). So the check
# runs with the regular wires, and the trunks are held again after it.
longlife_release_trunks $trunks
check_placement
longlife_hold_trunks $trunks
longlife_keep_trunk_gates $gates

# A net is routed again when its pins changed or a cell on it moved or
# changed master.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set moved $name 1
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set repaired [llength $touched]

# The drawn trunks are never routed again here. Their cells are locked and
# kept from the repair, so no trunk is among the touched nets.
foreach net $trunks {
  if {[lsearch -exact $touched $net] >= 0} {
    error "the repair touched the drawn trunk [$net getName]"
  }
}
set summary "[dict size $moved] cells new, moved or resized, $removed removed, $repaired nets routed again for the repair"
puts "eco: $summary"

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if {$filled} {
  filler_placement $fill_cells
}
global_connect
require_supplies

if {[llength $touched]} {
  set route_arguments [list -droute_end_iter 40 -verbose 1 \
    -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10]

  # The router can stop on a pin without access point (DRT-1231) on a net
  # that the repair never touched. Every signal net but the trunks is then
  # routed again from its guides.
  if {[catch {longlife_route_beside_trunks $trunks {*}$route_arguments} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: $message, so every signal net but the trunks is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $trunks $net] >= 0} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    longlife_route_beside_trunks $trunks {*}$route_arguments
  }

  set round 0
  while {[check_antennas] && $round < 4} {
    if {$filled} {
      remove_fillers
    }
    longlife_beside_trunks $trunks {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10}
    if {$filled} {
      filler_placement $fill_cells
    }
    global_connect
    longlife_route_beside_trunks $trunks {*}$route_arguments
    incr round
  }
  tee -file $reports/eco_antennas.rpt {check_antennas -verbose}
  set antennas [check_antennas]
  if {$antennas > 0} {
    error "$antennas nets break the antenna rule after $round repairs"
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "$violations routing violations remain, see $reports/eco_drc.rpt"
  }
}

longlife_release_trunks $trunks
set changed [longlife_trunks_kept $drawn $trunks]
if {[llength $changed]} {
  error "the ECO's routing changed [llength $changed] drawn trunks, such as [lrange $changed 0 9]"
}
tee -file $reports/eco_trunk_antennas.rpt {check_antennas -verbose}
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas nets break the antenna rule with the trunks back, see $reports/eco_trunk_antennas.rpt"
}

write_db $build/9_eco.odb

# The written database is extracted again for the figures after the ECO.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/9_eco.typ.spef
set file [open $build/9_eco.typ.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "9_eco.typ.spef has no *C_UNIT 1 PF line"
  }
  set file [open $build/9_eco.$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $build/9_eco.$corner.spef
}
set after [eco_figures eco]

# a net that its routes reach only in part is open
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count of partially unannotated drivers"
}
if {$partial > 0} {
  tee -file $reports/eco_partial.rpt {report_parasitic_annotation -report_unannotated}
  error "$partial nets are routed to only some of their pins after the ECO, see $reports/eco_partial.rpt"
}

set file [open $reports/eco.rpt w]
puts $file "eco: $summary"
puts $file [format "%-26s %12s %12s" "extracted" "8_droute" "9_eco"]
dict for {figure value} $before {
  puts $file [format "%-26s %12s %12s" $figure $value [dict get $after $figure]]
}
close $file
puts [exec cat $reports/eco.rpt]
