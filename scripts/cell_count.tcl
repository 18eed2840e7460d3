# cell count of one database by origin, for the size table of the specification
# usage: CELL_DATABASE=build/swf_port/6_final.odb openroad -exit -no_init scripts/cell_count.tcl

if {![info exists ::env(CELL_DATABASE)] || ![file exists $::env(CELL_DATABASE)]} {
  puts "cell count: no database (set CELL_DATABASE)"
  exit 1
}
read_db $::env(CELL_DATABASE)
set block [ord::get_db_block]

# classes in the order of the table
set classes {logic flip_flops clock_gates ties clock_tree hold repair antenna filler}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}

# names that the repair and tree commands give their cells
set repair_pattern {^(place|fanout|input|output|wire|rebuffer|max_cap|max_length|load_slew|split|gate|load)[0-9]}
set tree_pattern {^(clkbuf|clkload|delaybuf|cts_)}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[regexp {fill|decap} $master_name]} {
    set class filler
  } elseif {[regexp {antenna} $master_name]} {
    set class antenna
  } elseif {[regexp $tree_pattern $name]} {
    set class clock_tree
  } elseif {[regexp {^hold[0-9]} $name]} {
    set class hold
  } elseif {[regexp $repair_pattern $name]} {
    set class repair
  } elseif {[regexp {tiehi|tielo} $master_name]} {
    set class ties
  } elseif {[regexp {lgcp} $master_name]} {
    set class clock_gates
  } elseif {[regexp {dfr|sdf|dll|dlh} $master_name]} {
    set class flip_flops
  } elseif {[$master isBlock]} {
    continue
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

set total 0
set total_area 0.0
puts [format "%-12s %8s %12s" class cells "area (um2)"]
foreach class $classes {
  puts [format "%-12s %8d %12.0f" $class $count($class) $area($class)]
  if {$class ni {filler antenna}} {
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
  }
}
puts [format "%-12s %8d %12.0f" placed $total $total_area]
puts "placed counts every cell but filler and antenna diodes"
