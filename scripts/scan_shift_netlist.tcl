read_db $::env(DATABASE)

# the negative cases break the copy written here, never the database
if {[info exists ::env(SCAN_SHIFT_EDIT)] && $::env(SCAN_SHIFT_EDIT) ne ""} {
  source $::env(SCAN_SHIFT_EDIT)
}

write_verilog $::env(NETLIST)
