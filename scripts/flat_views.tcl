source flow/longlife.tcl

set database $::env(FLAT_DATABASE)
set netlist $::env(FLAT_NETLIST)
set parasitics $::env(FLAT_PARASITICS)

read_db $database
write_verilog $netlist

# A placed database has no wires to extract. For a trial of the flat timing
# before routing, its wires are estimated from placement and written as a
# SPEF in place of the extracted one.
if {$parasitics eq "placement"} {
  foreach file [longlife_liberty slow $::env(FLAT_MACROS)] {
    read_liberty $file
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
} elseif {$parasitics ne "extracted"} {
  error "FLAT_PARASITICS must be extracted or placement, not $parasitics"
}
