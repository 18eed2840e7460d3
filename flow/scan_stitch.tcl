source flow/stage.tcl

read_db $build/4_gplace.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_common.tcl

# The input port that a pin reaches back through buffers and clock gates
proc port_behind {pin} {
  set iterm $pin
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
      set iterm [$cell findITerm CLK]
    } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      set iterm [$cell findITerm A]
    } else {
      return {}
    }
  }
}

proc clock_domain {inst} {
  set domain [port_behind [$inst findITerm CLK]]
  if {$domain eq {}} {
    error "the clock of [$inst getName] reaches no clock port through buffers and clock gates"
  }
  return $domain
}

# Scan flip-flops. Scan replacement may have put the enables on scan_en
# already.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne "NULL" && [port_behind $enable] ne "scan_en"} {
    error "scan enable of [$inst getName] does not come from scan_en"
  }
  lappend flops $inst
}

# Synchronizers. The first stage of swf_sync holds meta, and its second stage
# is named after the signal that it drives, so it is found as the one
# register that the first stage feeds. The two go onto a chain together, the
# first stage first, so that the first stage keeps feeding nothing but its
# second stage.
set second_stage [dict create]
foreach inst $flops {
  if {![string match *.meta_reg [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"
      || [[[$load getInst] getMaster] findMTerm SCD] eq "NULL"} {
    error "synchronizer stage [$inst getName] feeds more than one register input"
  }
  dict set second_stage $inst [$load getInst]
}
set paired [dict values $second_stage]

# Items to order, one for each register or synchronizer, by clock domain.
# An item is its location, its length and its registers.
set items [dict create]
foreach inst $flops {
  if {$inst in $paired} continue
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  set domain [clock_domain $inst]
  foreach member $members {
    if {[clock_domain $member] ne $domain} {
      error "[$member getName] is not clocked by $domain"
    }
  }
  dict lappend items $domain [concat [center_of $inst] [llength $members] [list $members]]
}

# This level's own chain ports: scan inputs that reach no cell yet, and scan
# outputs that only a tie cell drives.
set bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend bits $bit
  }
}
set bits [lsort -integer $bits]
foreach bit $bits {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$bit\] is already driven by [[$iterm getInst] getName]"
      }
    }
  }
}

# Chains for each domain in proportion to its registers, at least one each.
# Domains take the ports in the order of their names, which puts the pclk
# chain of the top on its last bit, where the constraints time it against pclk.
set domains [lsort [dict keys $items]]
set total [llength $flops]
set chains [dict create]
set remainders {}
foreach domain $domains {
  set length [tcl::mathop::+ {*}[lmap item [dict get $items $domain] { lindex $item 2 }]]
  set share [expr {[llength $bits] * double($length) / $total}]
  dict set chains $domain [expr {max(1, int($share))}]
  lappend remainders [list $domain [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {[tcl::mathop::+ {*}[dict values $chains]] >= [llength $bits]} break
  dict incr chains [lindex $entry 0]
}
if {[tcl::mathop::+ {*}[dict values $chains]] > [llength $bits]} {
  error "[llength $domains] clock domains need more chains than the [llength $bits] scan ports"
}

# Each domain is cut into regions of equal length, one for each chain, by
# halving along the longer side of the bounding box.
proc extent {items axis} {
  set values [lmap item $items { lindex $item $axis }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc split_region {items count} {
  if {$count == 1} {
    return [list $items]
  }
  lassign [extent $items 0] x_low x_high
  lassign [extent $items 1] y_low y_high
  set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set low_count [expr {$count / 2}]
  set target [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] * $low_count / double($count)}]
  set length 0
  set cut 0
  foreach item $items {
    if {$length + [lindex $item 2] / 2.0 >= $target} break
    incr length [lindex $item 2]
    incr cut
  }
  return [concat [split_region [lrange $items 0 [expr {$cut - 1}]] $low_count] \
    [split_region [lrange $items $cut end] [expr {$count - $low_count}]]]
}

# wire from the pins through the chain and back, in database units
proc chain_wire {items pin} {
  set wire 0
  set previous $pin
  foreach item [concat $items [list $pin]] {
    incr wire [expr {abs([lindex $item 0] - [lindex $previous 0]) + abs([lindex $item 1] - [lindex $previous 1])}]
    set previous $item
  }
  return $wire
}

# Serpentine through lanes that run along one axis, starting and ending next
# to the chain's pins. Every lane count, axis and starting corner is tried,
# and the order with the shortest wire is kept.
proc serpentine {items pin} {
  set best {}
  foreach axis {0 1} {
    set across [expr {1 - $axis}]
    lassign [extent $items $across] low high
    set span [expr {max(1, $high - $low + 1)}]
    for {set lanes 1} {$lanes <= 40} {incr lanes} {
      foreach reverse_lanes {0 1} {
        foreach reverse_first {0 1} {
          set sorted {}
          foreach item $items {
            set lane [expr {([lindex $item $across] - $low) * $lanes / $span}]
            if {$reverse_lanes} {
              set lane [expr {$lanes - 1 - $lane}]
            }
            set along [lindex $item $axis]
            if {($lane + $reverse_first) % 2} {
              set along [expr {-$along}]
            }
            lappend sorted [list $lane $along $item]
          }
          set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] { lindex $entry 2 }]
          set wire [chain_wire $order $pin]
          if {$best eq {} || $wire < [lindex $best 0]} {
            set best [list $wire $order]
          }
        }
      }
    }
  }
  return [lindex $best 1]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# stitch
set scan_enable [port_net scan_en]
set report {}
set next 0
foreach domain $domains {
  set regions [split_region [dict get $items $domain] [dict get $chains $domain]]
  foreach region $regions {
    set bit [lindex $bits $next]
    incr next
    set in_pin [center_of [$block findBTerm "scan_in\[$bit\]"]]
    set out_pin [center_of [$block findBTerm "scan_out\[$bit\]"]]
    set pin [list [expr {([lindex $in_pin 0] + [lindex $out_pin 0]) / 2}] \
      [expr {([lindex $in_pin 1] + [lindex $out_pin 1]) / 2}]]
    set order [serpentine $region $pin]

    # no chain ends on a synchronizer
    set single [lsearch -all -index 2 $order 1]
    if {![llength $single]} {
      error "chain on scan_in\[$bit\] holds only synchronizers"
    }
    set move [lindex $single end]
    set order [concat [lreplace $order $move $move] [list [lindex $order $move]]]

    set chain [concat {*}[lmap item $order { lindex $item 3 }]]
    set source [port_net "scan_in\[$bit\]"]
    foreach inst $chain {
      [$inst findITerm SCD] connect $source
      if {[[$inst findITerm SCE] getNet] eq "NULL"} {
        [$inst findITerm SCE] connect $scan_enable
      }
      set source [output_net $inst]
    }

    # the output port leaves its tie cell for the last register
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    $out_port connect $source

    set wire [expr {[chain_wire $order $pin] / double($dbu)}]
    set first [string map {\\ {}} [[lindex $chain 0] getName]]
    set last [string map {\\ {}} [[lindex $chain end] getName]]
    lappend report [list $bit $domain [llength $chain] $first $last $wire]
  }
}

# Every scan register must be met exactly once on the way back from the
# scan outputs to the scan inputs.
set seen [dict create]
foreach entry $report {
  set bit [lindex $entry 0]
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set length 0
  while {[set driver [driver_of $net]] ne {}} {
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      error "chain on scan_in\[$bit\] passes through [$inst getName]"
    }
    if {[dict exists $seen $inst]} {
      error "[$inst getName] is on two chains"
    }
    dict set seen $inst $bit
    incr length
    set net [[$inst findITerm SCD] getNet]
  }
  if {[$net getName] ne [[[$block findBTerm "scan_in\[$bit\]"] getNet] getName]} {
    error "chain on scan_out\[$bit\] does not start at scan_in\[$bit\]"
  }
  if {$length != [lindex $entry 2]} {
    error "chain on scan_in\[$bit\] holds $length registers, not [lindex $entry 2]"
  }
}
if {[dict size $seen] != [llength $flops]} {
  error "[dict size $seen] of [llength $flops] scan registers are on a chain"
}

set file [open $reports/scan_chains.rpt w]
puts $file [format "%-5s %-6s %6s %8s  %s" chain domain length wire_um "first and last register"]
foreach entry $report {
  lassign $entry bit domain length first last wire
  puts $file [format "%-5d %-6s %6d %8.0f  %s %s" $bit $domain $length $wire $first $last]
}
close $file
puts "[llength $flops] scan registers on [llength $report] chains, see $reports/scan_chains.rpt"

write_db $build/4_stitch.odb
