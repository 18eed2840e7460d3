# The tree builder takes the clock gates for macros and hangs them a level or
# two deeper than their registers need, because it leaves out the delay
# below each gate. With 219 gates of a few registers each, the gated
# registers of the partition came 0.3 to 0.7 ns after the free ones. Each
# gate's clock pin therefore moves up to the net of the free tree nearby
# whose arrival, plus the gate's own delay to its registers, comes closest to
# the free registers' mean arrival. Buffers left without a load are removed.

proc clock_gate_arrival {pin} {
  sta::worst_slack_cmd max
  dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow
}

# registers below a gate, through the buffers of its own branch
proc clock_gate_sinks {inst} {
  set sinks {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      } elseif {![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_gate_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_gate_mean {iterms} {
  set values [lmap iterm $iterms {clock_gate_arrival [clock_gate_pin $iterm]}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# nets of the free tree from the root: driven by a buffer or the root, with
# the driver's location and the count of loads
proc clock_gate_free_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    set driver ""
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {$master ne "sg13g2_slgcp_1"} {
        set leaf 1
      }
    }
    if {$driver ne ""} {
      lappend found [list $net $driver $loads $leaf]
    }
  }
  return $found
}

proc hoist_clock_gates {root reach limit rounds report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tree [lmap entry [clock_gate_free_nets $root] {[lindex $entry 0] getName}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[[[$inst findITerm CLK] getNet] getName] ni $tree} continue
    set sinks [clock_gate_sinks $inst]
    if {[llength $sinks]} {
      lappend gates [list $inst $sinks CLK]
    }
  }

  # the net on which each gate came closest, since moves that share nets
  # can take a gate further off in the next round
  set kept [dict create]
  set errors [dict create]
  set file [open $report w]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement

    # free registers: on the clock through buffers alone
    set free {}
    foreach entry [clock_gate_free_nets $root] {
      foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1" && ![[$inst getMaster] isBlock]} {
          lappend free $iterm
        }
      }
    }
    set target [clock_gate_mean $free]
    set nets [clock_gate_free_nets $root]
    set arrivals [dict create]
    foreach entry $nets {
      lassign $entry net driver loads
      dict set arrivals [$net getName] [clock_gate_arrival [clock_gate_pin $driver]]
    }

    # every arrival first, so that the moves below need no timing update
    set plans {}
    foreach gate $gates {
      lassign $gate inst sinks input
      set clock_pin [$inst findITerm $input]
      set here [clock_gate_arrival [clock_gate_pin $clock_pin]]
      set below [expr {[clock_gate_mean $sinks] - $here}]
      set wanted [expr {$target - $below}]
      lappend plans [list $inst $here $wanted $input]
      set error [expr {abs($here - $wanted)}]
      dict set errors [$inst getName] $error
      if {![dict exists $kept [$inst getName]] || $error < [lindex [dict get $kept [$inst getName]] 1]} {
        dict set kept [$inst getName] [list [$clock_pin getNet] $error $input]
      }
    }
    if {$round == $rounds - 1} break

    set moved 0
    set late 0
    foreach plan $plans {
      lassign $plan inst here wanted input
      set clock_pin [$inst findITerm $input]
      set now_net [$clock_pin getNet]
      set error [expr {abs($here - $wanted)}]
      if {$error < ($round ? 0.1e-9 : 0.05e-9)} continue
      incr late
      lassign [$inst getLocation] x y

      # twice as far where nothing near comes within 0.1 ns
      set best ""
      foreach span [list $reach [expr {2 * $reach}]] {
        foreach entry $nets {
          lassign $entry net driver loads leaf
          # a leaf with a gate on it would become a trunk, and its registers
          # would get a buffer stage of their own
          if {$net eq $now_net || $loads >= $limit || $leaf} continue
          lassign [[$driver getInst] getLocation] driver_x driver_y
          if {abs($driver_x - $x) + abs($driver_y - $y) > $span * $units} continue
          # the wire to the gate adds about as much as the gate's pin took
          set reached [expr {[dict get $arrivals [$net getName]] + $here - [dict get $arrivals [$now_net getName]]}]
          set off [expr {abs($reached - $wanted)}]
          if {$off < $error && ($best eq "" || $off < [lindex $best 1])} {
            set best [list $net $off]
          }
        }
        if {$best ne "" && [lindex $best 1] < 0.1e-9} break
      }
      if {$best eq ""} continue
      set net [lindex $best 0]
      $clock_pin disconnect
      $clock_pin connect $net
      set nets [lmap entry $nets {
        if {[lindex $entry 0] eq $net} {
          lreplace $entry 2 2 [expr {[lindex $entry 2] + 1}]
        } elseif {[lindex $entry 0] eq $now_net} {
          lreplace $entry 2 2 [expr {[lindex $entry 2] - 1}]
        } else {
          set entry
        }
      }]
      incr moved
    }
    puts $file [format "round %d: free registers %d, mean %.3f ns at slow, %d gates off by 0.05 ns or more, %d moved" \
      $round [llength $free] [expr {$target * 1e9}] $late $moved]
    if {!$moved} break
  }

  # each gate still 0.1 ns off back on its closest net where that has room
  set restored 0
  dict for {name entry} $kept {
    lassign $entry net error input
    set clock_pin [[$block findInst $name] findITerm $input]
    if {[$clock_pin getNet] eq $net || [dict get $errors $name] < 0.1e-9} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads >= $limit} continue
    $clock_pin disconnect
    $clock_pin connect $net
    incr restored
  }
  puts $file "$restored gates back on the net where they came closest"

  # buffers left without a load
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  close $file

  # the edits above bypass the estimator, which later commands check
  estimate_parasitics -placement
}
