source flow/longlife.tcl
source /opt/signoff/sdc.tcl

set period 8.695
set boundary_delay 5.2
set reset_delay 2.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

longlife_constraints

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set outside [at_mean_arrival clk]

# link receive and transmit
set link_inputs [get_ports -filter "direction == input" {rx_* tx_*}]
set link_outputs [get_ports -filter "direction == output" {rx_* tx_*}]
set_input_delay {*}$outside -max 3.5 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 3.9 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# crossbar, configuration and event ports, registered on both sides
set boundary_inputs [get_ports -filter "direction == input" {xbi_* cfg_*}]
set boundary_outputs [get_ports -filter "direction == output" {xbo_* cfg_* evt_*}]
set_input_delay {*}$outside -max $boundary_delay $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max $boundary_delay $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# Reset from the top's last reset pipeline register, which stands beside the
# partition's clk and rst_n pins. The partition keeps 6.4 ns to spread rst_n
# over its 4,200 flip-flops, because the buffer tree alone took 4.6 ns.
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test ports, idle in this mode. The delays on scan_en and test_mode serve the
# flow, which releases the case analysis above. They are 0 because both switch
# only in shift mode, where the period is 40 ns.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $boundary_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $boundary_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
