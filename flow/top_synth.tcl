yosys -import
source flow/longlife.tcl

set top $::env(TOP)
set build $::env(BUILD_DIR)
set cell_liberty [lindex [longlife_liberty slow {}] 0]

# scan flip-flops come from scan replacement, clock gates only from the RTL
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*} {
  lappend dont_use -dont_use $cell
}

# The partition's SRAMs are declared so that its RTL parses. The partition
# itself is a black box, so no SRAM reaches the top's netlist.
foreach file [longlife_liberty slow $::env(PARTITION_MACROS)] {
  read_liberty -lib $file
}

# The partitions are hardened on their own and placed as macros, so only
# their ports are read here.
read_slang {*}$::env(RTL_FILES) --top $top --blackboxed-module swf_port
hierarchy -check -top $top
select -assert-count 4 t:swf_port

# assertions serve the testbench only
chformal -remove

synth -top $top -flatten -noabc -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH*
synth -top $top -noabc -run fine:check
opt -purge

# registers take the name of the signal they hold
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

dfflibmap -liberty $cell_liberty {*}$dont_use
opt

# Map for delay and leave fanout to the placer's repair, so ABC adds no buffers.
set abc_constraints $build/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -liberty $cell_liberty {*}$dont_use -constr $abc_constraints -D $::env(PERIOD_PS) \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

select -assert-count 4 t:swf_port
select -assert-none t:RM_IHPSG13_*
tee -o $build/reports/synth_check.rpt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# the top's own cells, with and without buffers and ties
tee -o $build/reports/synth_cells.rpt stat -liberty $cell_liberty t:* t:swf_port %d
tee -o $build/reports/synth_cells_logic.rpt stat -liberty $cell_liberty t:* t:swf_port t:sg13g2_buf_* t:sg13g2_tie* %u %u %d
