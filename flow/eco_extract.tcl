# The extractor drops the router's patches, so the routed database is
# extracted in a session of its own, and the ECO reads the SPEF.
set build $::env(BUILD_DIR)
read_db $build/8_droute.odb

# One extraction at the kit's nominal rules, written again with the
# capacitance unit scaled as sign-off does at slow and fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/8_droute.typ.spef
set file [open $build/8_droute.typ.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "8_droute.typ.spef has no *C_UNIT 1 PF line"
  }
  set file [open $build/8_droute.$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
