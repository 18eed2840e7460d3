# Constant inputs share tie cells once their loads are placed. The loads of
# every tie cell of one kind are taken in rows as high as the span, west to
# east and back, and each run of at most $fanout loads within the span along
# the row gets one tie cell at its centre. A tie cell that drives a port keeps
# its net, since the port's position is the top's business.
proc share_tie_cells {cell port fanout span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set reach [expr {round($span * $units)}]

  # loads of every tie cell of this kind
  set loads {}
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} continue
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed pin"
        }
        set row [expr {$y / $reach}]
        lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  # runs along the serpentine
  set groups {}
  set group {}
  foreach load $loads {
    lassign $load row key x y
    if {[llength $group] && ([llength $group] >= $fanout || $row != $group_row || abs($x - $group_x) > $reach)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set group_row $row
      set group_x $x
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # one tie cell a run, at the centre of its loads
  set count 0
  set prefix [string map {sg13g2_ {}} $cell]
  foreach group $groups {
    set tie [odb::dbInst_create $block $master ${prefix}_shared_$count]
    set net [odb::dbNet_create $block ${prefix}_shared_net_$count]
    [$tie findITerm $port] connect $net
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 4]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $load 2]
      incr y [lindex $load 3]
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "$cell: $removed tie cells with [llength $loads] loads replaced by $count, at most $fanout loads within $span um"
  return $count
}
