source flow/longlife.tcl
source /opt/signoff/sdc.tcl

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift: every flip-flop takes scan_in, clock gates open, reset
# synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts, since a reset would
# clear the chains. The reset paths are timed in the functional mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

longlife_constraints

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# link ports and the chains of clk at the tester's budget
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {rx?_* tx?_*}]
set core_outputs [get_ports -filter "direction == output" {rx?_* tx?_*}]
for {set chain 0} {$chain < 48} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# apb and the chain of pclk (bit 48) at the tester's budget
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in[48]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[48]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# clk and pclk stay asynchronous while shifting and no chain crosses between
# them, but the functional crossings remain as arcs to the data pins. They
# keep the bound of the functional mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
