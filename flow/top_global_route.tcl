source flow/top_backend.tcl
source flow/trunk_wires.tcl

set ::clock_tree_built 1
top_open_checkpoint 6_trunks
read_corner_wire_rc
set block [ord::get_db_block]
set units [$block getDefUnits]
set partitions [find_partitions]

# The partition's abstract carries no antenna values, so the top's wires
# into it and out of it can break the rule while check_antennas passes. A
# diode goes beside each partition input and beside each gate that a
# partition drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
proc place_diode {net x y} {
  global block diode core count
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode partition_diode_$count]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr count
}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    # a drawn trunk, whose partition pin has its diode inside the partition
    if {[$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
        set box [$load getBBox]
        place_diode $net [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
puts "$count diodes at the partitions' pins and loads"
global_connect
detailed_placement
tee -file $reports/groute.check_placement.rpt {check_placement -verbose}
require_supplies

# The global router gives a net with a wire no route, and takes the wire's
# tracks off its capacity, so the drawn trunks stay as they are here.
set trunks [top_trunk_rule]
set trunk_cells [longlife_trunk_cells $trunks]
longlife_extract_trunks $trunks
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# fails on any overflow left after the congestion iterations
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/groute_congestion.rpt

longlife_estimate_with_trunks
report_timing_summary groute_unrepaired

# Transitions are repaired to 0.6 ns, because no repair follows the antenna
# repair below, and its diodes and detours, with the detailed router's, left
# a flop driving 367 um at 1.7 ns of slew after extraction. A maximum wire
# length of 300 um instead put 2,517 buffers on 1,822 nets at the clock
# tree, some of them pushed off the partitions into long detours, with a
# partition output then driving 1.2 pF.
set gates [longlife_free_trunk_gates $trunks]
repair_design -slew_margin 40 -cap_margin 25
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.06
detailed_placement
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/groute_repair_congestion.rpt

# The new routes move some long nets, such as those into the partitions, so
# the repair is run once more on them. After one pass, a buffer of the fanout
# repair still drove 0.35 pF into a partition pin, with 2.3 ns of transition
# after extraction.
longlife_estimate_with_trunks
report_timing_summary groute_first_repair
repair_design -slew_margin 40 -cap_margin 25
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.06
detailed_placement
longlife_keep_trunk_gates $gates
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/groute_second_congestion.rpt

# Diodes on the top's own nets that break the rule on their global routes.
# The router then reroutes the touched nets. No repair follows, because the
# resizer refuses the parasitics left by the diode repair (EST-0104).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
longlife_relock_trunk_cells $trunk_cells "the antenna repair"
global_connect

# The reroute of the repaired nets can take a detour, which left a buffer
# driving 1.14 ns of transition, and the resizer refuses to run after the
# diode repair. The driver of each net over the limit therefore takes the
# next size up by hand, and the touched nets are routed again.
longlife_estimate_with_trunks
tee -quiet -variable slews {report_check_types -max_slew -violators}
set drivers [dict create]
foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [clock_loads [$iterm getNet]] driver loads
  if {$driver ne {}} {
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
}
global_route -start_incremental
set upsized 0
dict for {name inst} $drivers {
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base size]} continue
  foreach larger {2 4 8 16} {
    if {$larger <= $size} continue
    set master [[ord::get_db] findMaster ${base}_$larger]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr upsized
      break
    }
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_upsize_congestion.rpt
puts "$upsized drivers of nets over the transition limit upsized after the antenna repair"
tee -file $reports/groute_antennas.rpt {check_antennas -verbose}

longlife_estimate_with_trunks
report_clock_fanout groute
report_timing_summary groute
longlife_relock_trunk_cells $trunk_cells "global route"
write_guides $build/7_groute.guide
set guided 0
set guides 0
foreach net $trunks {
  set count [llength [$net getGuides]]
  if {$count} {
    incr guided
    incr guides $count
  }
}
puts "groute: [llength $trunks] drawn trunks, $guided of them with $guides guides"
if {$guided} {
  error "global routing routed $guided drawn trunks"
}

# Use of the vertical layers where the spine crosses the die's horizontal
# centerline, against their tracks there.
set die [$block getDieArea]
set centerline [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die xMin]
set spine_high [$die xMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
}
set file [open $build/7_groute.guide]
set crossing [dict create]
while {[gets $file line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $line] == 5} {
    lassign $line x_low y_low x_high y_high layer
    if {$y_low < $centerline && $y_high > $centerline && $x_high > $spine_low && $x_low < $spine_high} {
      dict set crossing $layer $net 1
    }
  }
}
close $file

set file [open $reports/centre_cut.rpt w]
puts $file [format "spine %.2f to %.2f um at y %.2f um" [expr {$spine_low / double($units)}] \
  [expr {$spine_high / double($units)}] [expr {$centerline / double($units)}]]
foreach {layer adjustment} {Metal2 0.65 Metal4 0.15} {
  set tracks [expr {int(($spine_high - $spine_low) / (0.48 * $units))}]
  set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
  set usable [expr {int($tracks * (1 - $adjustment))}]
  puts $file [format "%s %d nets on %d tracks (%.0f%%), %d after the adjustment (%.0f%%)" $layer $nets $tracks \
    [expr {100.0 * $nets / $tracks}] $usable [expr {100.0 * $nets / $usable}]]
}
close $file

# plain fill only, since the kit's decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
require_supplies
tee -file $reports/groute.fill_placement.rpt {check_placement -verbose}

tee -file $reports/groute.area.rpt {report_design_area}

# The detailed router would route a net with a regular wire again, FIXED or
# not, so the trunks are held as special nets from here to the end of
# detailed routing (flow/trunk_wires.tcl). A database with a net that has
# neither guides nor a special wire also reads as not globally routed.
longlife_hold_trunks $trunks
write_db $build/7_groute.odb
