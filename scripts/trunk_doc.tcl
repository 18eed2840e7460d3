read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

# trunk names from the level's trunk report
set names {}
set file [open $::env(TRUNK_REPORT)]
foreach line [split [read $file] \n] {
  if {[regexp {^(?:pass|FAIL)\s+(\S+)\s+\S+\s} $line -> name]} {
    lappend names $name
  } elseif {[regexp {^(\S+)\s+\S+\s+(?:\S*Metal\d|pin access|no wire)} $line -> name]} {
    lappend names $name
  }
}
close $file
if {![llength $names]} {
  puts "no trunk in $::env(TRUNK_REPORT)"
  exit 1
}

# driver and routing rule of each trunk
set table [open $::env(TRUNK_TABLE) w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "$name is in the report but not in $::env(TRUNK_DB)"
    exit 1
  }

  set driver -
  set master -
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set master port
    }
  }

  set rule [$net getNonDefaultRule]
  set layers {}
  if {$rule ne "NULL"} {
    foreach layer [[ord::get_db_tech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        lappend layers [format "%s:%.2f:%.2f" [$layer getName] \
          [expr {double([$layer_rule getWidth]) / $units}] [expr {double([$layer_rule getSpacing]) / $units}]]
      }
    }
    set rule [$rule getName]
  } else {
    set rule none
  }
  puts $table [join [list $name $driver $master $rule [join $layers " "]] \t]
}
close $table
puts "[llength $names] trunks of $::env(TRUNK_REPORT) written to $::env(TRUNK_TABLE)"
