source flow/longlife.tcl
source /opt/signoff/sdc.tcl

set period 40.0
set shift_delay 10.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan shift: every flip-flop takes scan_in, clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

longlife_constraints

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set outside [at_mean_arrival clk]

# every port at the scan tester's budget
set inputs [get_ports -filter "direction == input" {rx_* tx_* xbi_* cfg_* rst_n scan_* test_mode}]
set outputs [all_outputs]
set_input_delay {*}$outside -max $shift_delay $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $shift_delay $outputs
set_output_delay {*}$outside -min 0.0 $outputs
