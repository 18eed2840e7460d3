include = "signoff/swf_port.limits.toml"
design = "designs/swf_port.json"
patience = 4

[files]
synth = "build/swf_port/1_synth.v"
odb = "build/swf_port/6_final.odb"
gds = "build/swf_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/swf_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swf_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# link ports, as at the top
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 15.0

# crossbar, configuration and event ports, registered on both sides; the
# top's spine wiring takes 5.2 ns of the period and the partition the rest
[[timing.port]]
name = ["xbo_*", "xbi_*", "cfg_*", "evt_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_2"
load_ff = 15.0

# reset from the top's last reset pipeline register, placed beside the pin
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
