# Extraction of the drawn trunks alone, for global route's timing
# (flow/trunk_wires.tcl). Run in a session of its own, as the extractor writes
# its networks into the database it reads. At this point the trunks are the
# only nets with a regular wire.
set build $::env(BUILD_DIR)
read_db $build/6_trunks.odb

set names {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}
if {![llength $names]} {
  error "6_trunks.odb has no drawn trunk to extract"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/6_trunks.typ.spef

# The SPEF must hold every trunk and nothing else.
set file [open $build/6_trunks.typ.spef]
set written [regexp -all -line {^\*D_NET } [read $file]]
close $file
if {$written != [llength $names]} {
  error "6_trunks.typ.spef has $written nets for [llength $names] drawn trunks"
}
puts "trunk_extract: [llength $names] drawn trunks extracted"
