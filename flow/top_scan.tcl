source flow/top_stage.tcl

foreach file [longlife_lef {}] {
  read_lef $file
}
read_lef $abstract/$partition.lef
top_read_liberty
read_verilog $build/1_synth.v
link_design $top
read_wire_rc
read_constraints

# Done before the power grid, because scan_replace crashes on IHP once the grid
# is built. Chains are stitched after placement. The scan enables join
# scan_en now, so that the netlist keeps its function until then.
scan_replace
set scan_enable [[ord::get_db_block] findNet scan_en]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

tee -file $reports/scan_area.rpt {report_design_area}
write_db $build/1_scan.odb
write_verilog $build/1_scan.v
