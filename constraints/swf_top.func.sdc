source flow/longlife.tcl
source /opt/signoff/sdc.tcl

create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: scan shift off, clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

longlife_constraints

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# link receive and transmit, registered inside the partitions
set core [at_mean_arrival clk]
set link_inputs [get_ports -filter "direction == input" {rx?_* tx?_*}]
set link_outputs [get_ports -filter "direction == output" {rx?_* tx?_*}]
set_input_delay {*}$core -max 3.5 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 3.9 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# apb
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 12.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 12.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan chains, idle in this mode but timed like the link ports, with the
# chain of pclk (bit 48) against pclk
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 48} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3.5 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 3.9 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_input_delay {*}$apb -max 3.5 [get_ports {scan_in[48]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[48]}]
set_output_delay {*}$apb -max 3.9 [get_ports {scan_out[48]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[48]}]

# scan_en and test_mode, held above. The flow releases them so that their nets
# are repaired, and times them from the clock edge, since both switch only
# around shift, whose period is 40 ns.
set_input_delay {*}$core -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# rst_n and presetn are asserted asynchronously and released through
# two-stage synchronizers, so their wires get a bound and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. The bridge holds address and data stable in
# pclk flip-flops while its request passes a two-stage synchronizer, so every
# crossing only needs a bound well under two cycles of the capturing clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
