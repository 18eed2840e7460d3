read_db $::env(TOP_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# insert_buffer appends a number to the names that the tree stage gives
proc find_net {block prefix} {
  foreach net [$block getNets] {
    if {[string match ${prefix}* [$net getName]]} {
      return $net
    }
  }
  error "no net named $prefix"
}

# one trunk redrawn as a single Metal3 wire from its driver, far from any pin
set moved [find_net $block clock_trunk_1]
set driver [[[$moved getFirstOutput] getInst] getLocation]
odb::dbWire_destroy [$moved getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $moved]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [lindex $driver 0] [lindex $driver 1]
$encoder addPoint [expr {[lindex $driver 0] + 200 * $units}] [lindex $driver 1]
$encoder end

# another without its rule
set stripped [find_net $block clock_centre]
$stripped setNonDefaultRule NULL

write_db $::env(DAMAGED_DATABASE)
set file [open [file dirname $::env(DAMAGED_DATABASE)]/damaged_nets w]
puts $file [$moved getName]
puts $file [$stripped getName]
close $file
