yosys -import
source flow/longlife.tcl

set top $::env(TOP)
set macros $::env(MACROS)
set build $::env(BUILD_DIR)
set liberty [longlife_liberty slow $macros]
set cell_liberty [lindex $liberty 0]

# scan flip-flops come from scan replacement, clock gates only from the RTL
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*} {
  lappend dont_use -dont_use $cell
}

# SRAMs and cells as black boxes
foreach file $liberty {
  read_liberty -lib $file
}

read_slang {*}$::env(RTL_FILES) --top $top
hierarchy -check -top $top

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

tee -o $build/reports/synth_check.rpt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell counts with and without buffers and ties
set stat_liberty {}
foreach file $liberty {
  lappend stat_liberty -liberty $file
}
tee -o $build/reports/synth_cells.rpt stat {*}$stat_liberty
tee -o $build/reports/synth_cells_logic.rpt stat {*}$stat_liberty t:* t:sg13g2_buf_* t:sg13g2_tie* %u %d
