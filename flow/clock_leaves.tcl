# The tree builder clusters only the registers on the clock itself. A gated
# net gets a plain tree whose leaves drive 4 or 5 sinks each, so two leaves
# under one parent whose sinks add up to no more than the fanout limit, and
# whose sinks lie within the span, are merged into one. The tree keeps its
# depth, and the merged buffer moves to the centre of its sinks. A merged
# sg13g2_buf_4 becomes a sg13g2_buf_8, which drives its 8 sinks about as
# fast as the two drove 4 each, so that the branch stays balanced.
proc merge_clock_leaves {limit span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$span * $units}]

  # leaves by parent net: buffer, sink count and centre of the sinks
  set parents [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $input eq "NULL"} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {!$leaf || ![llength $sinks] || [llength [$net getBTerms]]} continue
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    dict lappend parents $input [list $inst [llength $sinks] [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  }

  set merged 0
  dict for {input leaves} $parents {
    set leaves [lsort -integer -index 1 $leaves]
    set taken {}
    foreach leaf $leaves {
      lassign $leaf inst count x y
      if {$inst in $taken} continue
      set best {}
      foreach other $leaves {
        lassign $other other_inst other_count other_x other_y
        if {$other_inst eq $inst || $other_inst in $taken || $count + $other_count > $limit} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance > $reach} continue
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $other $distance]
        }
      }
      if {$best eq {}} continue
      lassign [lindex $best 0] other_inst other_count other_x other_y
      lappend taken $inst $other_inst

      # the other leaf's sinks move onto this leaf's net
      set net [[$inst findITerm X] getNet]
      set other_net [[$other_inst findITerm X] getNet]
      foreach iterm [$other_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $other_inst
      odb::dbNet_destroy $other_net
      if {[[$inst getMaster] getName] eq "sg13g2_buf_4"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      }
      set total [expr {$count + $other_count}]
      $inst setLocation [expr {($x * $count + $other_x * $other_count) / $total}] \
        [expr {($y * $count + $other_y * $other_count) / $total}]
      $inst setPlacementStatus PLACED
      incr merged
    }
  }
  puts "$merged clock leaves merged into their siblings, at most $limit sinks within $span um"
  return $merged
}
