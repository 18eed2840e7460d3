source flow/stage.tcl
source flow/trunk_wires.tcl

set ::clock_tree_built 1
open_checkpoint 6_trunks
set block [ord::get_db_block]

read_corner_wire_rc

# The top's wires reach the gates behind the input pins, and the abstract
# carries no antenna area, so every input gets a diode beside its pin and
# one beside each gate that the pin drives: a new route moves a long wire
# from one net to another, and a diode on each keeps it within the rule
# whichever it is. An input on a drawn trunk got its diode in the trunk stage.
#
# Each signal input of an SRAM, tied ones included, gets a diode too, in the
# first row beyond the macro's halo straight across from the pin. The SRAM's
# own wire and gates are not in its LEF: behind one address pin they take up
# to 72 of the 200 on Metal2 (partial metal area over gate area of the LEF's
# A_ADDR[3]), which the antenna check of the routed database does not see,
# and the wire outside took three of the route SRAM's address nets to 223 to
# 238 in the GDS of release 1.4. A_CLK is left to the clock tree. Each gate
# that an SRAM drives gets one beside it, since the driver's diffusion counts
# only from the metal that joins it inside the SRAM.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diode_count [dict create input 0 load 0 sram 0 sram_load 0]
proc place_diode {kind net x y} {
  global block diode core diode_count
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode ${kind}_diode_[dict get $diode_count $kind]]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict incr diode_count $kind
}
set micron [$block getDbUnitsPerMicron]
set sram_halo [expr {round(20.0 * $micron)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {[$net isDoNotTouch]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  place_diode input $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set box [[$load getInst] getBBox]
    place_diode load $net [$box xMax] [$box yMin]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
        set box [[$load getInst] getBBox]
        place_diode sram_load $net [$box xMax] [$box yMin]
      }
      continue
    }
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # the macro's edge nearest the pin
    set edges [list \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $sram_halo - [$diode getHeight]}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $sram_halo}]] \
      [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $sram_halo - [$diode getWidth]}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $sram_halo}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    place_diode sram $net $x $y
  }
}
puts "diodes: [dict get $diode_count input] at input pins, [dict get $diode_count load] beside their loads,\
  [dict get $diode_count sram] at SRAM inputs, [dict get $diode_count sram_load] beside the gates that SRAMs drive"
global_connect
detailed_placement
check_placement
require_supplies

# The global router gives a net with a wire no route, and takes the wire's
# tracks off its capacity, so the drawn trunks stay as they are here. The
# adjustments leave Metal2 lightly used, which the detailed router needs
# most. Metal5 keeps more of its tracks than Metal4, because at the east pins
# it carries the pin wires and the trunks to the port registers beside them.
# The crossbar pins' field along the east edge is routed on Metal3 and
# Metal5: at 0.5 and 0.10 on them, the route after the repair below kept 51
# overflow there (x 1,577 to 1,627 um) once the repair timed the trunks by
# their wires, and with 0.45 and 0.05 it had none. A region adjustment for
# the field alone gave derated resources of -1,505% on Metal3 in this router.
set trunks [longlife_trunk_rule]
longlife_extract_trunks $trunks
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# fails on any overflow left after the congestion iterations
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/groute_congestion.rpt

longlife_estimate_with_trunks
report_timing_summary groute_unrepaired

# Long nets came out up to 20% slower after detailed routing than estimated
# here, which broke the SRAM pins' 0.595 ns transition limit, so the margins
# are wider than at placement. The incremental router took over 15 minutes
# after this repair, against a few minutes for a fresh route, so the design
# is routed again instead.
set gates [longlife_free_trunk_gates $trunks]
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -hold -setup_margin 0.35 -hold_margin 0.08
detailed_placement
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/groute_repair_congestion.rpt

# The new route moves some long nets, such as those to the SRAM inputs, so
# the repair is run once more on it.
longlife_estimate_with_trunks
report_timing_summary groute_first_repair
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.05
detailed_placement
longlife_keep_trunk_gates $gates
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/groute_repair_congestion.rpt

# Antennas are repaired on the detailed routes. Their repair here reroutes
# the touched nets incrementally, which did not finish in 15 minutes.
check_placement
global_connect
require_supplies

# what the global router made of the drawn trunks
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

longlife_estimate_with_trunks
report_timing_summary groute
tee -file $reports/groute.area.rpt {report_design_area}

# The detailed router would route a net with a regular wire again, FIXED or
# not, so the trunks are held as special nets from here to the end of
# detailed routing (flow/trunk_wires.tcl). A database with a net that has
# neither guides nor a special wire also reads as not globally routed.
longlife_hold_trunks $trunks
write_db $build/7_groute.odb
