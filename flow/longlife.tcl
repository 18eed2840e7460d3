set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# kit corners behind the flow's corner names
set longlife_corner(slow) slow_1p08V_125C
set longlife_corner(typ) typ_1p20V_25C
set longlife_corner(fast) fast_1p32V_m40C

# The kit characterises its SRAMs at 1.32 V and -55 C only, so that view stands
# in for -40 C. Its shorter clock to output is pessimistic for hold at the
# registers behind the SRAMs. Its smaller hold time at the SRAM inputs (0.41 ns
# for the 512x64) does not decide anything, because hold is also checked at
# slow, where the SRAMs ask for 1.05 ns.
set longlife_macro_corner(slow) slow_1p08V_125C
set longlife_macro_corner(typ) typ_1p20V_25C
set longlife_macro_corner(fast) fast_1p32V_m55C

proc longlife_liberty {corner macros} {
  global kit_ref longlife_corner longlife_macro_corner
  set files [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$longlife_corner($corner).lib]
  foreach macro $macros {
    lappend files $kit_ref/sg13g2_sram/lib/${macro}_$longlife_macro_corner($corner).lib
  }
  return $files
}

proc longlife_lef {macros} {
  global kit_ref kit_tech_lef kit_cell_lef
  set files [list $kit_tech_lef $kit_cell_lef]
  foreach macro $macros {
    lappend files $kit_ref/sg13g2_sram/lef/$macro.lef
  }
  return $files
}

# Setup is timed at slow, hold at slow and fast, in one session.
proc longlife_read_liberty {macros} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [longlife_liberty $corner $macros] {
      read_liberty -corner $corner $file
    }
  }
}

# Derates and transition limits, called from the SDC after the clocks.
#
# Late cell delays get 5% for on-chip variation and 6% for aging at the slow
# corner, 5% at the others. Sign-off names its one corner in SIGNOFF_ROLE.
# OpenSTA keeps one set of derates for all corners, so the flow's session with
# slow and fast loaded takes the slow figure, which is pessimistic for hold at
# fast.
proc longlife_constraints {} {
  set role slow
  if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
  } elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
  }
  set late_cell [expr {$role eq "slow" ? 1.11 : 1.05}]

  set_timing_derate -late -cell_delay $late_cell
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -net_delay 0.95

  set_max_transition 1.0 [current_design]
  set_max_transition -clock_path 0.45 [all_clocks]
}

# Clock trunks: every net that drives the clock input of a clock buffer or of
# a clock gate. Nets that reach only register and SRAM clock pins are leaves.
proc longlife_trunk_nets {} {
  set trunks {}
  set cells [get_cells -quiet -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_*lgcp_*"]
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set trunks [$net getName] $net
    }
  }
  return [dict values $trunks]
}

# Trunks route on Metal4 and Metal5 only, at 0.40 um width and 0.42 um spacing.
proc longlife_trunk_rule {} {
  if {[[ord::get_db_block] findNonDefaultRule longlife_trunk] eq "NULL"} {
    create_ndr -name longlife_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
  }
  set trunks [longlife_trunk_nets]
  foreach net $trunks {
    assign_ndr -ndr longlife_trunk -net [$net getName]
  }
  set_routing_layers -clock Metal4-Metal5
  return $trunks
}
