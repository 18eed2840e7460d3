source flow/stage.tcl

open_checkpoint 4_stitch

# The floorplan gives every constant input a tie cell of its own. The kit's
# fanout limit of 8 sets the share, and a span of 40 um keeps each tie net
# within one group of registers or one stretch of an SRAM's pin edge.
source flow/ties.tcl
share_tie_cells sg13g2_tiehi L_HI 8 40.0
share_tie_cells sg13g2_tielo L_LO 8 40.0

estimate_parasitics -placement

# Every switching port gets its own buffer. buffer_ports skips the inputs held
# by case analysis, which switch in the other mode.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Global placement's repair buffers some inputs (rst_n, part of xbi_data)
# hundreds of um from their pins, and buffer_ports leaves those alone, so the
# top's driver saw the whole wire. Each input whose nearest load lies farther
# than 100 um from its pin gets a buffer at the pin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set pin_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest <= 100 * $units} continue
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name [string map {[ _ ] _} $name]_pin_buffer
  incr pin_buffers
}
puts "$pin_buffers inputs buffered at their pins"

# Margins, so that no net ends just over the 1.0 ns transition limit. Nets
# longer than 800 um are split as well, since their slew grew most from
# placement to extraction.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 800

# The reset's fanout tree is built of sg13g2_buf_1 and reaches 4,200 flip-flops
# far from its pin. Its leaf nets grew past the transition limit once routed,
# so every buffer of the tree gets at least twice that drive.
set reset_buffers 0
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* $master]} continue
    if {$master eq "sg13g2_buf_1"} {
      replace_cell [$inst getName] sg13g2_buf_2
      incr reset_buffers
    }
    lappend nets [[$inst findITerm X] getNet]
  }
}
puts "$reset_buffers reset buffers resized"

detailed_placement
optimize_mirroring
tee -file $reports/check_placement.rpt {check_placement -verbose}

global_connect
require_supplies
require_legal_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

estimate_parasitics -placement
report_timing_summary detail_place
tee -file $reports/detail_place.area.rpt {report_design_area}
write_db $build/5_dplace.odb

# Congestion estimate only, the routes are not kept. The adjustments leave
# Metal2 lightly used, which the detailed router needs most.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
tee -file $reports/congestion.rpt {global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_map.rpt}
