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

# a signal wire 0.21 um beside the longest Metal4 or Metal5 wire of any other trunk
set longest {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$net in [list $moved $stripped] || $rule eq "NULL" || [$rule getName] ne "longlife_trunk"
      || [$net getWire] eq "NULL"} continue
  set walker [odb::dbWirePathItr]
  $walker begin [$net getWire]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal4 Metal5}} continue
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {![llength $longest] || $length > [lindex $longest 0]} {
        set longest [list $length [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
      }
    }
  }
}
lassign $longest length layer x1 y1 x2 y2 spaced
set gap [expr {round(0.21 * $units)}]
set half [expr {round(0.10 * $units)}]
set span [expr {round(2.5 * $units)}]
set probe [odb::dbNet_create $block spacing_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe]
$encoder newPath [$tech findLayer $layer] ROUTED
if {$y2 - $y1 > $x2 - $x1} {
  set x [expr {$x2 + $gap + $half}]
  set y [expr {($y1 + $y2) / 2}]
  $encoder addPoint $x [expr {$y - $span}]
  $encoder addPoint $x [expr {$y + $span}]
} else {
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {$y2 + $gap + $half}]
  $encoder addPoint [expr {$x - $span}] $y
  $encoder addPoint [expr {$x + $span}] $y
}
$encoder end
puts "spacing: [$spaced getName], probe on $layer beside a [expr {double($length) / $units}] um wire"

write_db $::env(DAMAGED_DATABASE)
set file [open [file dirname $::env(DAMAGED_DATABASE)]/damaged_nets w]
puts $file [$moved getName]
puts $file [$stripped getName]
puts $file [$spaced getName]
close $file
