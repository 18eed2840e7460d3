include = "signoff/swf_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/swf_top/1_synth.v"
odb = "build/swf_top/6_final.odb"
gds = "build/swf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/swf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swf_top.shift.sdc"]

# scan ports in the functional mode, idle there but timed like the link
# ports so that nothing is left unconstrained
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "swf_port"
lef = "build/swf_port/abstract/swf_port.lef"
gds = "build/swf_port/6_final.gds"
lib = { slow = "build/swf_port/abstract/swf_port_slow.lib", typical = "build/swf_port/abstract/swf_port_typ.lib", fast = "build/swf_port/abstract/swf_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# crossings between clk and pclk, and the asynchronous resets

[[crossing]]
scheme = "synchroniser"
from = ["request_n_reg", "core_ack_reg", "core_idle_reg", "core_reset_reg"]
reason = "the bridge's four-phase request and acknowledge, the core's idle flag and its reset state, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["hold_addr[*]_reg", "hold_wdata[*]_reg", "hold_write_reg"]
reason = "address, data and direction are held in pclk flip-flops while the request is open, and the core loads them only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["core_rdata[*]_reg", "core_error_reg"]
reason = "read data and error are held in clk flip-flops from before the acknowledge until the request falls, also across a core reset since they have no reset and load only when an access completes, and the APB side loads them only when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage reset synchronizer of its own domain"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface ignores address bits 1:0"
