source flow/top_stage.tcl

top_open_checkpoint 1_scan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# yosys buffers and constant drivers
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# partitions and where each goes
set partitions [find_partitions]
if {[llength $partitions] != 4} {
  error "expected four $partition instances, found [llength $partitions]"
}
set plan {
  u_port0 {west north R0}
  u_port1 {west south MX}
  u_port2 {east north MY}
  u_port3 {east south R180}
}
foreach inst $partitions {
  if {![dict exists $plan [$inst getName]]} {
    error "[$inst getName] has no place in the floorplan"
  }
}

# die from the partition outline
set master [[lindex $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 30.0
set channel 30.0
set spine_min 400.0
set strip_min 60.0
set aspect 1.6
set site_width 0.48
set row_height 3.78

# The die grows in steps of whole rows and whole sites that keep the aspect
# exact (five rows by 63 sites at 1.6:1).
set rows 1
while {abs(fmod($aspect * $rows * $row_height / $site_width + 0.5, 1.0) - 0.5) > 1e-6} {
  incr rows
}
set step_y [expr {$rows * $row_height}]
set step_x [expr {$aspect * $step_y}]

# The height follows from the partitions and the width from the aspect. A
# spine that would come out under its minimum is widened, and the north and
# south strips grow to keep the aspect.
set die_height [expr {ceil((2 * $height + $channel + 2 * $strip_min) / $step_y) * $step_y}]
set die_width [expr {$aspect * $die_height}]
if {$die_width - 2 * $width - 2 * $margin < $spine_min} {
  set die_width [expr {ceil((2 * $width + 2 * $margin + $spine_min) / $step_x) * $step_x}]
  set die_height [expr {$die_width / $aspect}]
}
set die_width [expr {round($die_width * $dbu) / double($dbu)}]
set die_height [expr {round($die_height * $dbu) / double($dbu)}]
set spine [expr {$die_width - 2 * $width - 2 * $margin}]
set strip [expr {($die_height - 2 * $height - $channel) / 2}]

set x0 [expr {10 * $site_width}]
set y0 $row_height
set x1 [expr {$die_width - 10 * $site_width}]
set y1 [expr {$die_height - $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]

# Tracks on the cells' grid, as in the partition, so that its pins meet them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions. The mirrors turn every crossbar edge to the spine and bring
# every clock pin next to the horizontal centerline. place_macro moves each
# copy onto the tracks of its pin layer.
set x_west $margin
set x_east [expr {$die_width - $margin - $width}]
set y_south $strip
set y_north [expr {$strip + $height + $channel}]
foreach inst $partitions {
  lassign [dict get $plan [$inst getName]] side row orientation
  set x [expr {$side eq "west" ? $x_west : $x_east}]
  set y [expr {$row eq "south" ? $y_south : $y_north}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Every partition signal pin must land on a track of its own layer.
set off_track {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? 0.42 : 0.48}]
    set center [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {$center % round($pitch * $dbu)} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $off_track]} {
  error "[llength $off_track] partition pins are off track, such as [lrange $off_track 0 4]"
}

# Rows where the top's cells go. Beside the partitions these are the spine,
# kept a halo away from the crossbar pins so that they stay reachable, and the
# west and east margins, which hold only the link ports' buffers. The
# channels between the two partitions of a side get no rows.
set halo 10.0
set gap 5.0
proc on_site {x} {
  global x0 site_width
  return [expr {round(($x - $x0) / $site_width) * $site_width + $x0}]
}
set segments [list \
  [list $x0 [on_site [expr {$x_west - $gap}]]] \
  [list [on_site [expr {$x_west + $width + $halo}]] [on_site [expr {$x_east - $halo}]]] \
  [list [on_site [expr {$x_east + $width + $gap}]] $x1]]
set band_low [expr {$y_south - $halo}]
set band_high [expr {$y_north + $height + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [expr {[$box yMin] / double($dbu)}]
  set row_high [expr {[$box yMax] / double($dbu)}]
  if {$row_high <= $band_low || $row_low >= $band_high} continue
  set name [$row getName]
  set orient [$row getOrient]
  set site [$row getSite]
  odb::dbRow_destroy $row
  foreach segment $segments {
    lassign $segment low high
    odb::dbRow_create $block ${name}_[expr {round($low)}] $site [expr {round($low * $dbu)}] [$box yMin] \
      $orient HORIZONTAL [expr {round(($high - $low) / $site_width)}] [expr {round($site_width * $dbu)}]
  }
}

# Link ports on the west and east edges, each level with the partition pin
# that it feeds, so that its wire runs straight across the margin.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rx|tx)[0-3]_} $name]} continue
  set target {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      set target $iterm
    }
  }
  if {$target eq {}} {
    error "$name reaches no partition pin"
  }
  set box [$target getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {[$box xMin] < $die_width * $dbu / 2 ? 0.0 : $die_width}]
  place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} \
    -force_to_die_boundary
}

# South edge: clk at the middle, with the other clock, resets and test
# controls beside it, APB to the west and scan to the east. Pins are four
# Metal2 tracks apart.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_south_pins {names x step} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.8} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set pitch 1.92
set middle [expr {round($die_width / 2 / 0.48) * 0.48}]
place_south_pins {clk} $middle 0
place_south_pins {pclk presetn} [expr {$middle - 5 * $pitch}] [expr {-$pitch}]
place_south_pins {rst_n test_mode scan_en} [expr {$middle + 5 * $pitch}] $pitch
place_south_pins [lreverse [port_names apb_*]] [expr {$middle - 12 * $pitch}] [expr {-$pitch}]
set scan {}
foreach bit [lsort -integer [lmap name [port_names scan_in*] { regsub {.*\[(\d+)\]} $name {\1} }]] {
  lappend scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_south_pins $scan [expr {$middle + 12 * $pitch}] $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports outside the pin plan: [lrange $unplaced 0 9]"
}

set centerline [expr {$die_height / 2}]
set file [open $reports/floorplan.rpt w]
puts $file [format "partition %.2f x %.2f um" $width $height]
puts $file [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $file [format "spine %.2f um, north and south strips %.2f um, channel %.2f um, margins %.2f um" \
  $spine $strip $channel $margin]
foreach inst $partitions {
  set box [$inst getBBox]
  set clock [[$inst findITerm clk] getBBox]
  puts $file [format "%s at %.2f %.2f %s, clock pin %.2f um from the centerline" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] \
    [expr {abs(([$clock yMin] + [$clock yMax]) / 2.0 / $dbu - $centerline)}]]
}
close $file

require_legal_macros
write_db $build/2_floorplan.odb
