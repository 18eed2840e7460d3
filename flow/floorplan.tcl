source flow/stage.tcl

open_checkpoint 1_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the scan netlist as synthesized
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# buffers from synthesis, which placement repair replaces
remove_buffers

# macros by master and by the RTL unit that holds them
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set ingress [find_macros RM_IHPSG13_1P_512x64_* ingress.*]
set egress [find_macros RM_IHPSG13_1P_512x64_* egress.*]
set route [find_macros RM_IHPSG13_1P_256x16_* *]
if {[llength $ingress] != 2 || [llength $egress] != 2 || [llength $route] != 1} {
  error "expected two ingress, two egress and one route SRAM, found\
    [llength $ingress], [llength $egress] and [llength $route]"
}

# outline
set utilization 0.53
set site_width 0.48
set row_height 3.78
set halo 20.0
set macro_width [expr {[[[lindex $ingress 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $ingress 0] getMaster] getHeight] / double($dbu)}]

# The width holds two 512x64 macros and an 81 um channel between them, the
# height follows from the utilization.
set core_width [expr {ceil((2 * $macro_width + 81.0) / $site_width) * $site_width}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]

# Tracks on the cells' grid. The platform's own pitches miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Ingress row on the south edge with pins facing north, egress row on the
# north edge with pins facing south, each flush with the west and east edges.
proc snap {value} {
  return [expr {round($value * 200) / 200.0}]
}
set east_x [snap [expr {$x1 - $macro_width}]]
place_macro -macro_name [[lindex $ingress 0] getName] -location [list $x0 $y0] -orientation MX -exact
place_macro -macro_name [[lindex $ingress 1] getName] -location [list $east_x $y0] -orientation MX -exact
set north_y [snap [expr {$y1 - $macro_height}]]
place_macro -macro_name [[lindex $egress 0] getName] -location [list $x0 $north_y] -orientation R0 -exact
place_macro -macro_name [[lindex $egress 1] getName] -location [list $east_x $north_y] -orientation R0 -exact

# The band between the rows holds the logic. The route SRAM sits in it near
# the framer, at mid height, with its pins facing south towards the framer.
set band_low [expr {$y0 + $macro_height + $halo}]
set band_high [expr {$y1 - $macro_height - $halo}]
set band_middle [expr {($band_low + $band_high) / 2}]
set route_x [snap [expr {$x0 + 100.0}]]
set route_y [snap [expr {$band_middle - 20.0}]]
place_macro -macro_name [[lindex $route 0] getName] -location [list $route_x $route_y] -orientation R0 -exact

foreach inst [concat $ingress $egress $route] {
  $inst setPlacementStatus FIRM
}

# Rows end at the halos. The channels between the two macros of a row are too
# narrow for logic and carry no pins, so they get no cells either.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row_y [list $y0 $north_y] {
  odb::dbBlockage_create $block \
    [expr {round(($x0 + $macro_width) * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round(($row_y + $macro_height) * $dbu)}]
}

# Pins are 0.8 um deep, because 0.7 x 0.2 um is below the 0.144 um2 minimum
# area of Metal3 and Metal5.
set pin_depth 0.8
set track 0.42

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Link ports on the west edge within the band, receive below its middle and
# transmit above it. Each group is spread evenly over its stretch of edge, two
# Metal3 tracks apart at least.
proc place_west_pins {names low high} {
  global pin_depth track
  set count [llength $names]
  set pitch [expr {max(2 * $track, floor(($high - $low) / $count / $track) * $track)}]
  if {$low + $pitch * $count > $high + 0.01} {
    error "$count pins do not fit on the west edge between $low and $high"
  }
  set y [expr {ceil($low / $track) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list 0.0 $y] -pin_size [list $pin_depth 0.2] \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

place_west_pins [port_names rx_*] [expr {$band_low + 2.0}] [expr {$band_middle - 2.0}]
place_west_pins [port_names tx_*] [expr {$band_middle + 2.0}] [expr {$band_high - 2.0}]

# East edge, from the south end of the band up: clock, reset and test ports,
# the crossbar word out of the ingress buffer, whose SRAMs line the south
# edge, grants, then the requests of each destination beside the room that
# allows them, configuration and events, the egress credit and idle, and the
# crossbar word into the egress buffer last.
set east_names [list clk]
foreach pattern {rst_n test_mode scan_en scan_in* scan_out* xbo_valid xbo_dest* xbo_sop xbo_eop
    xbo_abort xbo_mod* xbo_data* xbi_grant_*} {
  lappend east_names {*}[port_names $pattern]
}
set destinations [llength [port_names xbo_req_valid*]]
for {set destination 0} {$destination < $destinations} {incr destination} {
  foreach bus {xbo_req_valid xbo_req_slot xbo_req_prio xbo_req_words xbo_req_cut xbi_room} {
    set width [expr {[llength [port_names $bus*]] / $destinations}]
    for {set bit [expr {$destination * $width}]} {$bit < ($destination + 1) * $width} {incr bit} {
      lappend east_names "$bus\[$bit\]"
    }
  }
}
foreach pattern {cfg_* evt_* xbo_credit xbo_idle xbi_valid xbi_sop xbi_eop xbi_abort
    xbi_mod* xbi_data*} {
  lappend east_names {*}[port_names $pattern]
}
set other_names {}
foreach bterm [$block getBTerms] {
  if {![string match rx_* [$bterm getName]] && ![string match tx_* [$bterm getName]]} {
    lappend other_names [$bterm getName]
  }
}
if {[lsort $east_names] ne [lsort $other_names]} {
  error "the east pin order does not hold every other port exactly once"
}

# The east pins alternate between Metal3 and Metal5, three tracks apart on
# each layer and with Metal5 one track above Metal3, so that a Metal5 pin can
# drop onto a free Metal3 track. The clock pin has Metal5 to itself at the
# south end, at the 0.4 um width of the trunk rule.
set east_start [expr {int(ceil(($band_low + 2.0) / $track))}]
place_pin -pin_name clk -layer Metal5 -location [list $die_width [expr {$east_start * $track}]] \
  -pin_size [list $pin_depth 0.4] -force_to_die_boundary
set index 0
foreach name [lrange $east_names 1 end] {
  set y [expr {($east_start + 3 + 3 * ($index / 2) + $index % 2) * $track}]
  set layer [lindex {Metal3 Metal5} [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -pin_size [list $pin_depth 0.2] \
    -force_to_die_boundary
  incr index
}
set east_high $y
if {$east_high > $band_middle - 2.0} {
  error "the east pins reach [format %.2f $east_high] um, above the middle of the band"
}

# one tie cell near each constant input, now that the macros are placed
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

set file [open $reports/floorplan.rpt w]
puts $file [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts $file [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $file [format "band between the macro rows %.2f to %.2f um" $band_low $band_high]
puts $file [format "east pins %.2f to %.2f um, southern half of the band ends at %.2f um" \
  [expr {$east_start * $track}] $east_high $band_middle]
foreach inst [concat $ingress $egress $route] {
  set box [$inst getBBox]
  puts $file [format "%s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $file

require_legal_macros
write_db $build/2_floorplan.odb
