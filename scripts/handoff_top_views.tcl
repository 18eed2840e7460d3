source flow/longlife.tcl

set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set database $::env(HANDOFF_TOP_DB)
set partition swf_port

# One corner a session, as for the partition's views, and each partition
# timed by its own view of that corner.
set ::env(SIGNOFF_ROLE) $corner
foreach file [longlife_liberty $corner {}] {
  read_liberty $file
}
read_liberty $views/$partition/${partition}_$corner.lib
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set ::clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}

# The model counts the driving cell of the clock port into every arc, so the
# constraints are read without set_driving_cell.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the corner's SPEF of a routed top, estimates for a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $views/swf_top/swf_top_$corner.spef
if {$routed} {
  if {![file exists $spef]} {
    error "$database is routed, but $spef does not exist"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name swf_top_$corner -cell_name swf_top $views/swf_top/swf_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/swf_top/swf_top.lef
}
