source flow/longlife.tcl

set partition $::env(PARTITION)
set macros $::env(MACROS)
set source $::env(ABSTRACT_SOURCE)
set corner $::env(CORNER)
set abstract $::env(ABSTRACT_DIR)

# The typical view serves sign-off's power and clock slew checks. The flow
# itself times only slow and fast, so the corner is named here.
set longlife_corner(typ) typ_1p20V_25C
set longlife_macro_corner(typ) typ_1p20V_25C

# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set ::env(SIGNOFF_ROLE) $corner
foreach file [longlife_liberty $corner $macros] {
  read_liberty $file
}
read_db $source
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Once the partition's clock tree is built, its clocks are propagated, so that
# the arcs and the clock pin's clock tree path count the same latency.
set ::clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}

# write_timing_model counts the driving cell of the clock port into every
# arc, so the partition's constraints are read without set_driving_cell.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Wires count in the arcs. A routed partition brings the SPEF that its final
# stage extracted for this corner, read after the constraints so that their
# loads are timed with it. A placed one gets estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $source].$corner.spef
if {$routed} {
  if {![file exists $spef]} {
    error "$source is routed, but $spef does not exist"
  }
  read_spef $spef
} else {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      if {[$inst isPlaced]} {
        estimate_parasitics -placement
      }
      break
    }
  }
}

set liberty $abstract/${partition}_$corner.lib
write_timing_model -library_name ${partition}_$corner -cell_name $partition $liberty

# The view gives only the earliest and latest clock tree path, and the
# earliest is an SRAM's. The top balances its own registers to the mean
# register arrival, so that is measured here, in ns from the clock pin.
set arrivals {}
if {$::clock_tree_built} {
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
}
set file [open $abstract/${partition}_$corner.arrival w]
if {[llength $arrivals]} {
  set arrivals [lsort -real $arrivals]
  puts $file [format "registers %d earliest %.4f mean %.4f latest %.4f" [llength $arrivals] [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
} else {
  puts $file "registers 0 earliest 0 mean 0 latest 0"
}

# SRAM clock pins on a line of their own, so that the top can report the
# skew over every sink of the partition
set sram_arrivals {}
if {$::clock_tree_built} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
      lappend sram_arrivals [expr {[lindex [dict values $times] 0] * 1e9}]
    }
  }
}
if {[llength $sram_arrivals]} {
  set sram_arrivals [lsort -real $sram_arrivals]
  puts $file [format "srams %d earliest %.4f latest %.4f" [llength $sram_arrivals] [lindex $sram_arrivals 0] \
    [lindex $sram_arrivals end]]
} else {
  puts $file "srams 0 earliest 0 latest 0"
}
close $file

# Before the tree is built, the clock pin still gets a clock tree path from
# the unbuffered clock net, and the top subtracts it from every arc while its
# own clock is ideal. The arcs are ideal here, so that path is dropped.
if {!$::clock_tree_built} {
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [string trim $line] ne "timing() \{"} {
      lappend kept $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {![string match "*_clock_tree_path;*" [join $group]]} {
        lappend kept {*}$group
      }
      set group {}
    }
  }
  set file [open $liberty w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# The partition routes signals up to Metal5 and keeps TopMetal1 for its grid.
# Those layers are blocked over the whole outline, so that the top crosses the
# partition only on TopMetal2, whatever stage the abstract is taken from.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set outline [$block getDieArea]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
  write_abstract_lef -bloat_occupied_layers $abstract/$partition.lef
}
