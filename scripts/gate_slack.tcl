# worst enable setup and hold slack at the clock gates of a database, at one
# corner, with each gate's clock arrival against its registers'
# usage (from the repository root, one corner a session):
#   GATE_LEVEL=swf_port GATE_CORNER=slow GATE_BUILD=<build of make signoff> GATE_OUT=out.tsv \
#     openroad -threads 1 -exit -no_init scripts/gate_slack.tcl
# GATE_STAGE (default 6_final) names an earlier database, which is timed with
# the kit's libraries of the corner and parasitics estimated from its global
# route, or from placement where it has none.

foreach variable {GATE_LEVEL GATE_CORNER GATE_BUILD GATE_OUT} {
  if {![info exists ::env($variable)]} {
    puts "gate slack: $variable is not set"
    exit 1
  }
}
set level $::env(GATE_LEVEL)
set role $::env(GATE_CORNER)
set build $::env(GATE_BUILD)
set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "6_final"}]
array set kit_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner $kit_corner($role)
suppress_message STA 1212

if {$stage eq "6_final"} {
  # the same libraries and SPEF as sign-off's own timing run of this corner
  set file [open $build/signoff/$level/timing/func/$corner/sta.tcl]
  set text [read $file]
  close $file
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
    puts "gate slack: no library list in sign-off's timing run of $level at $corner"
    exit 1
  }
  regexp {set ::so::root "([^"]*)"} $text -> signoff_root
  foreach library [lmap word $libraries {string trim $word \"}] {
    if {![file exists $library] && [string first $signoff_root/build/ $library] == 0} {
      set library $build/[string range $library [string length $signoff_root/build/] end]
    }
    read_liberty $library
  }
  read_db $build/$level/6_final.odb
  set spef $build/signoff/$level/parasitics/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  source flow/longlife.tcl
  set macros {}
  if {$level eq "swf_port"} {
    set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
  }
  foreach file [longlife_liberty $role $macros] {
    read_liberty $file
  }
  if {[info exists ::env(GATE_VIEWS)]} {
    foreach file $::env(GATE_VIEWS) {
      read_liberty $file
    }
  }
  read_db $build/$level/$stage.odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# sign-off's own constraints of the corner, whose port delays follow the tree
set ::SIGNOFF_ROLE $role
if {$stage eq "6_final"} {
  read_sdc $build/signoff/$level/timing/func/$corner/effective.sdc
} else {
  # port budgets count from the tree once it is built
  if {![string match {[1-5]_*} $stage]} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/$level.func.sdc
}
set_propagated_clock [all_clocks]
if {$stage ne "6_final"} {
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
  }
}

proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  expr {[$path arrival] * 1e9}
}

# registers below a gate, through the clock buffers of its branch
proc gate_registers {inst} {
  set found {}
  set queue [list [get_pins [get_full_name $inst]/GCLK]]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend queue [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

set out [open $::env(GATE_OUT) w]
puts $out "gate\tsetup_ns\thold_ns\tgate_clock_ns\tregister_clock_ns\tregisters"
set count 0
set worst_setup ""
set worst_hold ""
foreach inst [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $inst]
  set enable [get_pins $name/GATE]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  set sinks [gate_registers $inst]
  set arrivals {}
  foreach sink $sinks {
    set arrival [clock_arrival $sink]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set register_clock ""
  if {[llength $arrivals]} {
    set register_clock [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  set gate_clock [clock_arrival [get_pins $name/CLK]]
  if {$gate_clock ne ""} {
    set gate_clock [format %.4f $gate_clock]
  }
  puts $out [join [list $name [format %.4f $setup] [format %.4f $hold] $gate_clock $register_clock [llength $sinks]] \t]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
    set worst_setup_gate $name
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
    set worst_hold_gate $name
  }
  incr count
}
close $out
if {!$count} {
  puts "gate slack: no clock gate in $level"
  exit 1
}
puts [format "gate slack: %d gates of %s %s at %s, worst enable setup %.4f ns (%s), worst hold %.4f ns (%s)" \
  $count $level $stage $role $worst_setup $worst_setup_gate $worst_hold $worst_hold_gate]
