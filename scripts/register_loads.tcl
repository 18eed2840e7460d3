# RTL registers with their clocks and load enables, for scripts/register_loads.py
yosys -import
source flow/longlife.tcl

foreach file [longlife_liberty slow {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}] {
  read_liberty -lib $file
}
read_slang {*}$::env(RTL_FILES) --top swf_top
hierarchy -check -top swf_top
chformal -remove

# sync clears stay in the load condition, so each enable is the whole condition
yosys proc
opt_expr
opt_clean
opt_dff -nosdff
opt_clean
write_json $::env(LOADS_DIR)/rtl.json
