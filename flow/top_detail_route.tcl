source flow/top_backend.tcl
source flow/trunk_wires.tcl

set ::clock_tree_built 1
top_open_checkpoint 7_groute
read_corner_wire_rc

if {![grt::have_routes]} {
  error "7_groute.odb holds no global routes"
}

# A detailed route takes most of the run, so it starts only from a global
# route that nearly meets setup and hold. TOP_ROUTE_ANYWAY=1 routes a trial
# regardless, and the stage's log says so.
longlife_estimate_with_trunks
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set verdict [format "setup %.3f ns, hold %.3f ns at global route" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]
if {$setup_slack < -0.1e-9 || $hold_slack < -0.02e-9} {
  if {![info exists ::env(TOP_ROUTE_ANYWAY)] || !$::env(TOP_ROUTE_ANYWAY)} {
    error "not routed: $verdict"
  }
  puts "warning: routed as a trial with $verdict"
}

set trunks [top_trunk_rule]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# The trunks come held from global route.
longlife_require_held $trunks
set drawn [longlife_trunk_shapes $trunks]
# Every cell on a trunk comes locked from global route, since the padding
# below legalises the cells around pins without access.
set trunk_cells [longlife_trunk_cells $trunks]
set unlocked {}
dict for {name cell} $trunk_cells {
  if {[lindex $cell end] ne "LOCKED"} {
    lappend unlocked $name
  }
}
if {[llength $unlocked]} {
  error "[llength $unlocked] cells on drawn trunks are not locked at the start of detailed route, such as [lrange $unlocked 0 9]"
}

# The run stops at the iteration limit when it does not converge, and the
# stage then fails on the violations left.
set route_arguments [list -droute_end_iter 40 -verbose 1 \
  -output_drc $reports/droute_drc.rpt -drc_report_iter_step 10]
# A pin without access point (DRT-1231) stops the router before it routes;
# its cell is padded (top_pad_cells_without_access) and the route starts
# again, up to three times.
set padding_round 0
set block [ord::get_db_block]
while {[catch {tee -variable route_log [list longlife_route_beside_trunks $trunks {*}$route_arguments]} message]} {
  set missing {}
  foreach {match name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      lappend missing $iterm
    }
  }
  if {![string match *DRT-1231* $message] || ![llength $missing] || $padding_round == 3} {
    error $message
  }
  incr padding_round
  set padded [top_pad_cells_without_access $trunks $missing]
  puts "droute: [llength $missing] pins without access point, $padded cells padded in round $padding_round"
}
puts "droute: routed after $padding_round rounds of padding"
longlife_relock_trunk_cells $trunk_cells "the padding"

# Nets that still break the antenna rule get diodes, in room that the fill
# gives up, and are routed again.
set round 0
while {[check_antennas] && $round < 3} {
  remove_fillers
  longlife_beside_trunks $trunks {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10}
  longlife_relock_trunk_cells $trunk_cells "the antenna repair"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  longlife_route_beside_trunks $trunks {*}$route_arguments
  incr round
}
tee -file $reports/droute_antennas.rpt {check_antennas -verbose}
set antennas [check_antennas]

# A net that still breaks the rule goes to the ECO. One that a partition
# drives is buffered at the partition's pin, because the top sees no
# diffusion behind that pin, and a diode beside the gate does not help once
# the router joins it above the layer that breaks the rule. In the whole run
# at 359908d four diodes stood within 12 um of u_arbiter.port_valid_q[16]_reg/D
# after three rounds, and its Metal2 ratio stayed at 238 against 200. Any
# other net gets a buffer beside each pin over the rule, whose larger input
# gate takes the long wire. In the whole run at 4e93c83 the Metal2 ratio at
# u_regs.ingress_reserve[3]_reg/D stayed at 305 after three rounds. Each line
# of the list names a net and its pins over the rule.
set antenna_nets {}
set net_name ""
set pin_name ""
foreach line [split [exec cat $reports/droute_antennas.rpt] \n] {
  if {[regexp {^Net: (\S+)$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "the antenna report names $name, which is not a net"
    }
    set net_name [$net getName]
    dict set antenna_nets $net_name {}
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
    set pin_name [string map {\\ {}} $name]
  } elseif {[string match "*(VIOLATED)*" $line]} {
    if {$net_name eq "" || $pin_name eq ""} {
      error "the antenna report has a violation before its net and pin: $line"
    }
    if {[lsearch -exact [dict get $antenna_nets $net_name] $pin_name] < 0} {
      dict lappend antenna_nets $net_name $pin_name
    }
  }
}
if {[dict size $antenna_nets] != $antennas} {
  error "the antenna report names [dict size $antenna_nets] nets, check_antennas counts $antennas"
}
set file [open $build/8_droute.antenna_nets w]
dict for {name pins} $antenna_nets {
  puts $file [concat [list $name] $pins]
}
close $file
if {$antennas > 0} {
  puts "droute: [dict size $antenna_nets] nets over the antenna rule, left to the ECO: [dict keys $antenna_nets]"
  set antennas 0
}

set violations [detailed_route_num_drvs]
set verdict "$antennas nets break the antenna rule after $round repairs, $violations routing violations remain"
if {$antennas > 0 || $violations > 0} {
  if {![info exists ::env(TOP_ROUTE_ANYWAY)] || !$::env(TOP_ROUTE_ANYWAY)} {
    write_db $build/8_droute.failed.odb
    error $verdict
  }
  puts "warning: kept as a trial with $verdict"
}
# the drawn trunks back as regular wires, as they were before routing
longlife_release_trunks $trunks
set changed [longlife_trunks_kept $drawn $trunks]
if {[llength $changed]} {
  error "detailed routing changed [llength $changed] drawn trunks, such as [lrange $changed 0 9]"
}
puts "droute: [dict size $drawn] drawn trunks kept"
tee -file $reports/droute_trunk_antennas.rpt {check_antennas -verbose}
set antennas [expr {[check_antennas] - [llength $antenna_nets]}]
if {$antennas > 0} {
  error "$antennas nets break the antenna rule with the trunks back, see $reports/droute_trunk_antennas.rpt"
}

write_db $build/8_droute.odb
