# Power estimate of a placed or routed database at typical, on the pin
# activity of a sign-off run's workload, with wires estimated from placement
# (or from global route on a database that has one), or read from a SPEF.
# No sign-off figure.
# usage: POWER_DB=build/swf_port/6_cts.odb POWER_ACTIVITY=build/signoff/swf_port/activity/activity.tcl \
#   POWER_SDC=constraints/swf_port.func.sdc POWER_MACROS="..." openroad -exit -no_init scripts/estimate_power.tcl
# optional: POWER_VIEWS (more Liberty), POWER_PARASITICS=global_route, POWER_SPEF (typical extraction),
#   POWER_DATA_IDLE=1 (registers' non-clock pins idle), POWER_TABLE (power of every instance, tab-separated)

source flow/longlife.tcl

foreach name {POWER_DB POWER_ACTIVITY POWER_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "estimate power: $name is not set or names no file"
    exit 1
  }
}
if {[info exists ::env(POWER_SPEF)] && ![file exists $::env(POWER_SPEF)]} {
  puts "estimate power: POWER_SPEF names no file"
  exit 1
}
set macros [expr {[info exists ::env(POWER_MACROS)] ? $::env(POWER_MACROS) : {}}]

foreach file [longlife_liberty typ $macros] {
  read_liberty $file
}
if {[info exists ::env(POWER_VIEWS)]} {
  foreach file $::env(POWER_VIEWS) {
    read_liberty $file
  }
}
read_db $::env(POWER_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::SIGNOFF_ROLE typical
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(POWER_SPEF)]} {
  set spef $::env(POWER_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} elseif {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Every pin of a register but its clock pin gets no transitions and keeps its
# duty, because the clock pin's energy depends on the state of D, Q, SCE and
# RESET_B. The register's internal power is then that of its clock pin alone.
# The duties are all read before the first pin is set, since a read after a
# change propagates the activities of the whole design again.
if {[info exists ::env(POWER_DATA_IDLE)] && $::env(POWER_DATA_IDLE) eq "1"} {
  set registers [get_cells -quiet -filter "ref_name =~ sg13g2_sdf* || ref_name =~ sg13g2_df*"]
  set idle {}
  foreach pin [get_pins -quiet -of_objects $registers] {
    if {![get_property $pin is_register_clock]} {
      lappend idle $pin [lindex [get_property $pin activity] 1]
    }
  }
  if {[llength $idle] == 0} {
    puts "estimate power: no register pin to idle"
    exit 1
  }
  foreach {pin duty} $idle {
    sta::set_power_pin_activity $pin 0 $duty
  }
  puts [format "idle pins %d of %d registers" [expr {[llength $idle] / 2}] [llength $registers]]
}

# Pins of the clock tree ahead of the gates take the SDC clock's two
# transitions a period, and pins under case analysis are constant, instead of
# the workload's activity.
set origins {}
foreach pin [get_pins -quiet -of_objects [get_cells *]] {
  if {[get_property $pin direction] ne "internal"} {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
puts "pin activity by origin: $origins"

report_power -digits 3

# clock network cells, by their names
set groups {clock_tree {^(clkbuf|clkload|delaybuf|clock_|clkbuf_registers)|clock_buffer$} hold {^hold[0-9]} repair {^(place|fanout|wire|rebuffer|split|load|max|eco)[0-9_]}}
foreach {group pattern} $groups {
  set total 0.0
  set count 0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {![regexp $pattern $name]} continue
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    incr count
  }
  puts [format "group %-10s %6d cells %8.3f mW" $group $count [expr {$total * 1e3}]]
}

# instance table
if {[info exists ::env(POWER_TABLE)]} {
  set table [open $::env(POWER_TABLE) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
}
