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

# The global router takes a clock net that also reaches a register, a
# partition pin or a cell a few rows away for a leaf, and keeps it on the
# lower layers, and the detailed router follows its guides. Each trunk's
# guides on Metal2 and Metal3 are therefore raised to Metal4 and Metal5,
# except in the cells of its pins (cell pins on Metal1, the clock ports on
# Metal2), which keep theirs and get the whole stack up to Metal5.
proc raise_trunk_guides {trunks} {
  set tech [ord::get_db_tech]
  set raised [dict create Metal2 Metal4 Metal3 Metal5]
  foreach net $trunks {
    set pin_cells {}
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$guide getLayer] getName]
      if {$layer eq "Metal1" || [$guide isConnectedToTerm]} {
        dict set pin_cells $corners 1
      }
      lappend guides [list $layer [[$guide getViaLayer] getName] $corners [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    set kept {}
    foreach guide $guides {
      lassign $guide layer via corners term
      if {$layer in {Metal2 Metal3} && ![dict exists $pin_cells $corners]} {
        set layer [dict get $raised $layer]
        set via [expr {$layer eq "Metal4" ? "Metal5" : $layer}]
      }
      dict set kept [list $layer $corners] [list $via $term]
    }
    dict for {corners unused} $pin_cells {
      foreach {layer via} {Metal2 Metal3 Metal3 Metal4 Metal4 Metal5} {
        if {![dict exists $kept [list $layer $corners]]} {
          dict set kept [list $layer $corners] [list $via 0]
        }
      }
    }
    dict for {key value} $kept {
      lassign $key layer corners
      lassign $value via term
      set box [odb::Rect]
      $box init {*}$corners
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
      $guide setIsConnectedToTerm $term
    }
  }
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

# Global route of each trunk by layer, from its guides, with the cells of its
# pins counted apart as in raise_trunk_guides. Trunks with guides on Metal2
# or Metal3 outside those cells are listed.
proc report_trunk_guides {name trunks} {
  global reports
  set units [[ord::get_db_block] getDefUnits]
  set file [open $reports/$name.trunk_guides.rpt w]
  set low_trunks 0
  set low_length 0
  foreach net $trunks {
    set pin_cells {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] eq "Metal1" || [$guide isConnectedToTerm]} {
        dict set pin_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
    set lengths {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer eq "Metal1" || [dict exists $pin_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
      dict incr lengths $layer [expr {max([$box dx], [$box dy])}]
    }
    set low 0
    foreach layer {Metal2 Metal3} {
      if {[dict exists $lengths $layer]} {
        incr low [dict get $lengths $layer]
      }
    }
    if {$low > 0} {
      incr low_trunks
      incr low_length $low
      puts $file [format "%-48s %s" [$net getName] [join [lmap {layer length} $lengths {
        format "%s %.1f" $layer [expr {double($length) / $units}]
      }] ", "]]
    }
  }
  puts $file [format "%d trunks, %d with guides on Metal2 or Metal3 beyond their pin cells, %.1f um" \
    [llength $trunks] $low_trunks [expr {double($low_length) / $units}]]
  close $file
  puts [exec tail -1 $reports/$name.trunk_guides.rpt]
}
