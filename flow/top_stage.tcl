source flow/stage.tcl

set partition $::env(PARTITION)
set abstract $::env(ABSTRACT_DIR)

# the kit's cells at slow and fast, and the partition by its abstract
proc top_read_liberty {} {
  global partition abstract
  longlife_read_liberty {}
  foreach corner {slow fast} {
    read_liberty -corner $corner $abstract/${partition}_$corner.lib
  }
}

proc top_open_checkpoint {name} {
  global build
  top_read_liberty
  read_db $build/$name.odb
  read_wire_rc
  read_constraints
}

proc find_partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# As require_constrained, with two differences at the top. A scan output that
# a partition drives is listed apart while the partition's abstract has no arc
# to it, because its chains are stitched after its own placement. A port may
# also be timed by a set_max_delay alone, as the asynchronous resets are.
proc top_require_constrained {} {
  global reports build
  tee -quiet -variable log -file $reports/check_setup.rpt {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set unstitched {}
  set failures {}
  foreach line [split $log \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are*" $line]} continue
    set bterm [[ord::get_db_block] findBTerm $line]
    if {$bterm ne "NULL" && [string match scan_out* $line] && [partition_driven $bterm]} {
      lappend unstitched $line
      continue
    }
    set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $line]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend unstitched $line
      continue
    }
    lappend failures $line
  }
  set file [open $reports/unstitched.rpt w]
  puts $file "[llength $unstitched] scan pins and ports not on a chain yet"
  puts $file [join $unstitched \n]
  close $file

  # every port has a delay on both sides, a clock or a bound
  write_sdc -no_timestamp $build/constraints_as_read.sdc
  set file [open $build/constraints_as_read.sdc]
  set written [string map [list "\\\n" " "] [read $file]]
  close $file
  set timed [dict create]
  foreach line [split $written \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {set_input_delay set_output_delay create_clock set_max_delay}} continue
    set sides [lsearch -all -inline -regexp [split $line] {^-(min|max)$}]
    if {![llength $sides] || $command eq "set_max_delay"} {
      set sides {-min -max}
    }
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      foreach side $sides {
        dict set timed $name $side 1
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach side {-min -max} {
      if {![dict exists $timed [$bterm getName] $side]} {
        lappend failures "port [$bterm getName] has no $side delay"
      }
    }
  }

  if {[llength $failures]} {
    error "unconstrained:\n[join $failures \n]"
  }
}

proc partition_driven {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::partition} {
      return 1
    }
  }
  return 0
}
