set database $::env(CLOCK_GATING_DB)
set trace_file $::env(CLOCK_GATING_TRACE)
if {![file exists $database]} {
  puts "clock gate trace: no database $database"
  exit 1
}

# Liberty only tells registers, buffers and inverters apart, so one corner serves.
read_db $database
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set block [ord::get_db_block]
set gate_master sg13g2_slgcp_1

proc is_buffering {master} {
  global buffering
  if {![info exists buffering($master)]} {
    set cell [get_lib_cells -quiet */$master]
    set buffering($master) [expr {[llength $cell] == 1
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $buffering($master)
}

# Result for one net: "gated GATE", "root PORT" or "broken WHY". Nets are
# remembered, so each tree is walked once.
proc trace_net {net depth} {
  global source gate_master
  if {$net eq "NULL" || $net eq ""} {
    return [list broken "clock pin is not connected"]
  }
  set name [$net getName]
  if {[info exists source($name)]} {
    return $source($name)
  }
  if {$depth > 64} {
    return [list broken "more than 64 buffers on the way from net $name"]
  }

  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }

  if {[llength $drivers] != 1} {
    set result [list broken "net $name has [llength $drivers] drivers"]
  } elseif {[lindex $drivers 0 0] eq "port"} {
    set result [list root [lindex $drivers 0 1]]
  } else {
    set iterm [lindex $drivers 0 1]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$master eq $gate_master && [[$iterm getMTerm] getName] eq "GCLK"} {
      set result [list gated [$inst getName]]
    } elseif {[is_buffering $master]} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] == 1} {
        set result [trace_net [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
      } else {
        set result [list broken "$pin ($master) has [llength $inputs] inputs"]
      }
    } else {
      set result [list broken "driven by $pin ($master), neither a clock gate nor a buffer"]
    }
  }
  set source($name) $result
  return $result
}

proc write_trace {file kind inst pins} {
  if {[llength $pins] == 1} {
    set result [trace_net [[lindex $pins 0] getNet] 0]
  } else {
    set result [list broken "[llength $pins] clock pins"]
  }
  puts $file [join [list $kind [$inst getName] [[$inst getMaster] getName] {*}$result] "\t"]
}

# The Liberty leaves the gates out of the latches, so a latch here is a scan
# lockup latch. Its kind is kept apart, since it has no RTL signal.
proc write_registers {file kind edge} {
  global block gate_master
  set pins [dict create]
  foreach pin [all_registers -clock_pins $edge] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend pins [[$iterm getInst] getName] $iterm
  }
  set count 0
  foreach cell [all_registers -cells $edge] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $gate_master} {
      continue
    }
    set name [$inst getName]
    write_trace $file $kind $inst [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    incr count
  }
  return $count
}

set file [open $trace_file w]
puts $file [join [list database $database] "\t"]
set registers [write_registers $file register -edge_triggered]
set latches [write_registers $file latch -level_sensitive]

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    write_trace $file gate $inst [list [$inst findITerm CLK]]
    incr gates
  }
}

puts $file [join [list end $registers $latches $gates] "\t"]
close $file
puts "clock gate trace: $registers registers, $latches latches and $gates gates of $database"
