# Power estimate of a placed or routed database at typical, on the pin
# activity of a sign-off run's workload, with wires estimated from placement
# (or from global route on a database that has one). No sign-off figure.
# usage: POWER_DB=build/swf_port/6_cts.odb POWER_ACTIVITY=build/signoff/swf_port/activity/activity.tcl \
#   POWER_SDC=constraints/swf_port.func.sdc POWER_MACROS="..." openroad -exit -no_init scripts/estimate_power.tcl

source flow/longlife.tcl

foreach name {POWER_DB POWER_ACTIVITY POWER_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "estimate power: $name is not set or names no file"
    exit 1
  }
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
if {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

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
