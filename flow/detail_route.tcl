source flow/stage.tcl
source flow/trunk_wires.tcl

set ::clock_tree_built 1
open_checkpoint 7_groute

read_corner_wire_rc

if {![grt::have_routes]} {
  error "7_groute.odb holds no global routes"
}

# A detailed route takes most of the run, so it starts only from a global
# route that nearly meets setup and hold.
longlife_estimate_with_trunks
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < -0.1e-9 || $hold_slack < -0.02e-9} {
  error [format "not routed: setup %.3f ns, hold %.3f ns at global route" \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]
}

set trunks [longlife_trunk_rule]
set_routing_layers -signal Metal2-Metal5
# The trunks come held from global route.
longlife_require_held $trunks
set drawn [longlife_trunk_shapes $trunks]

# The run stops at the iteration limit when it does not converge, and the
# stage then fails on the violations left.
set route_arguments [list -droute_end_iter 40 -verbose 1 \
  -output_drc $reports/droute_drc.rpt -drc_report_iter_step 10]
longlife_route_beside_trunks $trunks {*}$route_arguments

# Diodes on nets that break the antenna rule, and a new route around them
set round 0
while {[check_antennas] && $round < 4} {
  longlife_beside_trunks $trunks {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10}
  global_connect
  longlife_route_beside_trunks $trunks {*}$route_arguments
  incr round
}
tee -file $reports/droute_antennas.rpt {check_antennas -verbose}
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas nets break the antenna rule after $round repairs"
}

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations routing violations remain, see $reports/droute_drc.rpt"
}

# the drawn trunks back as regular wires, as they were before routing
longlife_release_trunks $trunks
set changed [longlife_trunks_kept $drawn $trunks]
if {[llength $changed]} {
  error "detailed routing changed [llength $changed] drawn trunks, such as [lrange $changed 0 9]"
}
puts "droute: [dict size $drawn] drawn trunks kept"
tee -file $reports/droute_trunk_antennas.rpt {check_antennas -verbose}
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas nets break the antenna rule with the trunks back, see $reports/droute_trunk_antennas.rpt"
}

write_db $build/8_droute.odb
