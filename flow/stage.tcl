source flow/longlife.tcl

set top $::env(TOP)
set build $::env(BUILD_DIR)
set macros $::env(MACROS)
set sdc $::env(SDC)
set reports $build/reports

# wire parasitics before extraction, as the kit's flow platform gives them
proc read_wire_rc {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Sign-off extracts with the kit's nominal rules and scales capacitance by
# 1.12 at slow and 0.88 at fast, so the layer estimates are scaled alike
# once routes exist.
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

# A constraint that names nothing only warns in OpenSTA, so the stage stops here.
proc read_constraints {} {
  global sdc
  tee -variable log [list read_sdc $sdc]
  set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects|matches nothing).*$} $log]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }

  # The flow leaves the test inputs free, so that repair also sees the test
  # enable nets and the shift paths. Sign-off holds them in each mode.
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc open_checkpoint {name} {
  global build
  global macros
  longlife_read_liberty $macros
  read_db $build/$name.odb
  read_wire_rc
  read_constraints
}

# Fails on an endpoint without a constraint, an unclocked register, a loop, or
# a port without a delay (OpenSTA counts no port as an endpoint until it has
# one). Clock ports and ports held by case analysis need none. Scan inputs on
# no net yet are listed apart: the chains are stitched after placement, and an
# open pin is no endpoint.
proc require_constrained {} {
  global reports build
  tee -quiet -variable log -file $reports/check_setup.rpt {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set floating {}
  set failures {}
  foreach line [split $log \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $line]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend floating $line
    } elseif {![string match "Warning: There are*" $line]} {
      lappend failures $line
    }
  }
  set file [open $reports/unstitched.rpt w]
  puts $file "[llength $floating] scan inputs on no net"
  puts $file [join $floating \n]
  close $file

  write_sdc -no_timestamp $build/constraints_as_read.sdc
  set file [open $build/constraints_as_read.sdc]
  set written [read $file]
  close $file
  set timed {}
  foreach {line names} [regexp -all -inline -line {^(?:set_input_delay|set_output_delay|create_clock|set_case_analysis) .*\[get_ports \{([^\}]*)\}\]} $written] {
    set sides [lsearch -all -inline -regexp [split $line] {^-(min|max)$}]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    foreach name $names {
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

# Fails on a macro that is unplaced, off the manufacturing grid, outside the
# core or overlapping another.
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
}

# Fails on a supply pin of any instance that is on no net.
proc require_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]"
  }
}

proc report_timing_summary {name} {
  global reports
  set file $reports/$name.timing.rpt
  tee -file $file {report_worst_slack -max}
  tee -append -file $file {report_tns -max}
  tee -append -file $file {report_worst_slack -min}
  tee -append -file $file {report_tns -min}
  tee -append -file $file {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3}
  tee -append -file $file {report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack -format end -digits 3}
  tee -append -file $file {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3}
  tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
