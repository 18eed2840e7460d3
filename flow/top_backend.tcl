source flow/top_stage.tcl

# Sign-off extracts with the kit's nominal rules and scales capacitance by
# 1.12 at slow and 0.88 at fast, so the estimates after placement do alike.
proc read_corner_wire_rc {} {
  read_wire_rc
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      foreach {corner scale} {slow 1.12 fast 0.88} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    }
  }
  close $file
}

# Trunks get the long-life rule. A partition's clock pin drives the root of
# its own tree, so the branch to it counts as a trunk too.
proc top_trunk_nets {} {
  set trunks [longlife_trunk_nets]
  foreach inst [find_partitions] {
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL" && [lsearch -exact $trunks $net] < 0} {
      lappend trunks $net
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks]
}

# The global router keeps only clock nets on the clock layers, and nets that
# insert_buffer made are signal nets, so every trunk is marked as a clock.
proc top_trunk_rule {} {
  longlife_trunk_rule
  set trunks [top_trunk_nets]
  foreach net $trunks {
    assign_ndr -ndr longlife_trunk -net [$net getName]
    $net setSigType CLOCK
  }
  return $trunks
}

# A clock net's driver and loads
proc clock_loads {net} {
  set loads {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# Nets that a clock buffer or clock gate drives
proc clock_driven_nets {} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_*lgcp_*"] \
      -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock nets whose buffer or clock gate drives more than the limit
proc clock_fanout_over {limit} {
  set found {}
  foreach net [clock_driven_nets] {
    if {[llength [lindex [clock_loads $net] 1]] > $limit} {
      lappend found $net
    }
  }
  return $found
}

proc report_clock_fanout {name} {
  global reports
  set most 0
  foreach net [clock_driven_nets] {
    set most [expr {max($most, [llength [lindex [clock_loads $net] 1]])}]
  }
  set file [open $reports/$name.clock_fanout.rpt w]
  puts $file "largest fanout of a clock buffer or clock gate: $most"
  foreach net [clock_fanout_over 8] {
    puts $file "[$net getName] drives [llength [lindex [clock_loads $net] 1]] loads"
  }
  close $file
  puts [exec cat $reports/$name.clock_fanout.rpt]
}

# The cells of pins that the detailed router finds without an access point
# (DRT-1231), or where such a cell is on a trunk and kept, the cells beside
# it, get a site of padding on each side, and legalisation moves their
# neighbours off. The fill goes while they move, and the global routes of the
# moved cells' nets are made again. The trunks' pins are off their nets
# meanwhile (flow/trunk_wires.tcl).
proc top_pad_cells_without_access {trunks missing} {
  set block [ord::get_db_block]
  set movable {}
  foreach iterm $missing {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      dict set movable [$inst getName] $inst
      continue
    }
    set box [$inst getBBox]
    set reach [expr {[$block getDefUnits]}]
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] in {LOCKED FIRM COVER NONE UNPLACED}} continue
      if {[[$other getMaster] getType] ne "CORE"} continue
      set obox [$other getBBox]
      if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach
          || [$obox yMax] < [$box yMin] || [$obox yMin] > [$box yMax]} continue
      dict set movable [$other getName] $other
    }
  }
  set names [dict keys $movable]
  if {![llength $names]} {
    return 0
  }
  longlife_beside_trunks $trunks {
    global_route -start_incremental
    remove_fillers
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    global_route -end_incremental
  }
  return [llength $names]
}

# Cells on the drawn trunks (flow/trunks.tcl) stay where the trunk stage
# locked them, since the drawn wires end on their pins. repair_antennas left
# cells PLACED that were LOCKED: 5 of the top's counter clock gates after the
# global route stage's antenna repair, one more after the detailed route
# stage's (make signoff at dadce66, runs/027). The detailed route stage's
# legalisation then moved the 5 by 2.9 to 8.2 um off their trunks' pin
# stacks, and the ECO's extraction found their clock pins open. The state of
# every such cell is taken before a command that may change it, and set back
# after it; a cell that moved or changed master stops the stage.
proc longlife_trunk_cells {trunks} {
  set state {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set state [$inst getName] [list $inst [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $state
}

proc longlife_relock_trunk_cells {state what} {
  set moved {}
  set relocked 0
  dict for {name cell} $state {
    lassign $cell inst master x y orient status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]
        || [$inst getOrient] ne $orient} {
      lappend moved $name
    } elseif {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
      incr relocked
    }
  }
  if {[llength $moved]} {
    error "$what moved or changed [llength $moved] cells on drawn trunks, such as [lrange $moved 0 9]"
  }
  puts "trunk cells: $relocked of [dict size $state] set back to their placement status after $what"
  return $relocked
}
