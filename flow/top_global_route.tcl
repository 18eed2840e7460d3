source flow/top_stage.tcl

top_open_checkpoint 5_dplace

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set adjustment 0.3
set_global_routing_layer_adjustment Metal2-Metal5 $adjustment
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
write_guides $build/6_groute.guide

# Use of the vertical layers where the spine crosses the die's horizontal
# centerline, against their tracks there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centerline [expr {([$die yMin] + [$die yMax]) / 2}]
set partitions [find_partitions]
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
set file [open $build/6_groute.guide]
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
puts $file [format "spine %.2f to %.2f um at y %.2f um" [expr {$spine_low / double($dbu)}] \
  [expr {$spine_high / double($dbu)}] [expr {$centerline / double($dbu)}]]
foreach layer {Metal2 Metal4} {
  set tracks [expr {int(($spine_high - $spine_low) / (0.48 * $dbu))}]
  set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
  set usable [expr {int($tracks * (1 - $adjustment))}]
  puts $file [format "%s %d nets on %d tracks (%.0f%%), %d after the adjustment (%.0f%%)" $layer $nets $tracks \
    [expr {100.0 * $nets / $tracks}] $usable [expr {100.0 * $nets / $usable}]]
}
close $file

write_db $build/6_groute.odb
