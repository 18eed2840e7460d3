source flow/stage.tcl

open_checkpoint 5_dplace
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDefUnits]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers that capture their outputs. Their clock pins are
# taken off the clock here and hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
    lappend srams $inst
  }
}

# The kit's fanout limit of 8 binds the clock tree too. The tree builder
# takes the clock gates for macros, and clustering them like the registers
# keeps the gated branches balanced with the free ones.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
  -distance_between_buffers 100 -apply_ndr none

# root buffer at the clock pin, so that the port drives one short net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_location [list [expr {double([$pin_box xMin]) / $units - 8}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]]
insert_buffer -net clk -buffer_cell sg13g2_buf_16 -location $root_location \
  -buffer_name clock_root_buffer -net_name clock_root
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
[[$root_buffer findITerm X] getNet] setSigType CLOCK

# The clock pin net of an instance and its driver, through buffers up to
# the first clock gate or the port. A register behind a gate is counted at
# the gate, since an SRAM must never be clocked behind one.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc free_clock_path {inst} {
  set path {}
  set driver [clock_driver [$inst findITerm CLK]]
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set path {}
      set driver [clock_driver [$driver findITerm CLK]]
      continue
    }
    lappend path $driver
    set driver [clock_driver [$driver findITerm A]]
  }
  return $path
}

# registers whose data input an SRAM output drives, through buffers
proc capture_registers {sram} {
  set registers {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] $inst
      }
    }
  }
  return [dict values $registers]
}

# Each SRAM hangs on the last buffer that all its capture registers share,
# through a buffer of its own just outside the halo at its clock pin. It is
# then clocked one or more buffer stages ahead of them, which helps its read
# path and the 1.05 ns hold at its inputs.
set file [open $reports/sram_clock.rpt w]
foreach sram $srams {
  set registers [capture_registers $sram]
  set paths {}
  foreach register $registers {
    lappend paths [free_clock_path $register]
  }
  set common ""
  foreach candidate [lindex $paths 0] {
    set shared 1
    foreach path $paths {
      if {[lsearch -exact $path $candidate] < 0} {
        set shared 0
        break
      }
    }
    if {$shared} {
      set common $candidate
      break
    }
  }
  if {$common eq ""} {
    error "[$sram getName]: its [llength $registers] capture registers share no clock buffer"
  }

  set net [[$common findITerm X] getNet]
  set clock_pin [$sram findITerm A_CLK]
  $clock_pin connect $net
  set box [$clock_pin getBBox]
  set side [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units + $side * 24}]]
  insert_buffer -load_pins [list [$sram getName]/A_CLK] -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name [$sram getName].clock_buffer -net_name [$sram getName].clock
  [$clock_pin getNet] setSigType CLOCK
  set depth [lsearch -exact [lindex $paths 0] $common]
  puts $file "[$sram getName] [llength $registers] capture registers, on [$common getName], $depth levels above the first"
}
close $file

# The tree builder hangs a few registers on nets that also drive buffers.
# The global router takes such a net for a leaf and leaves it on the lower
# layers, so these registers get a buffer of their own, which also brings
# them down to the level of their neighbours.
set count 0
set moved 0
foreach net [longlife_trunk_nets] {
  set registers {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
    if {[$inst findITerm CLK] eq $iterm && ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend registers $iterm
      set x [expr {$x + [lindex [$inst getLocation] 0]}]
      set y [expr {$y + [lindex [$inst getLocation] 1]}]
    }
  }
  if {![llength $registers]} continue
  set location [list [expr {double($x) / [llength $registers] / $units}] \
    [expr {double($y) / [llength $registers] / $units}]]
  insert_buffer -load_pins [lmap iterm $registers {expr {"[[$iterm getInst] getName]/CLK"}}] \
    -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name clkbuf_registers_$count -net_name clknet_registers_$count
  [[lindex $registers 0] getNet] setSigType CLOCK
  incr count
  incr moved [llength $registers]
}
puts "$moved registers moved off $count trunks"

# Register clock arrivals at each corner, and those of the SRAM clock pins,
# from the procs that the constraints load.
proc report_insertion_delay {name} {
  global reports srams
  set file [open $reports/$name.insertion.rpt w]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $arrivals {
      lappend values [expr {[dict get $corners $corner] * 1e9}]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $file [format "%s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f, spread %.3f" \
      $corner [llength $values] [lindex $values 0] [lindex $values end] $mean \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    foreach sram $srams {
      set pin [get_pins [$sram getName]/A_CLK]
      set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
      puts $file [format "%s: %s/A_CLK at %.3f ns" $corner [$sram getName] [expr {[dict get $times $corner] * 1e9}]]
    }
  }
  close $file
  puts [exec cat $reports/$name.insertion.rpt]
}

# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_constraints

set trunks [longlife_trunk_rule]
detailed_placement
estimate_parasitics -placement
report_insertion_delay cts_unrepaired
report_timing_summary cts_unrepaired

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.06
detailed_placement
check_placement

set file [open $reports/trunks.rpt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  puts $file "[$net getName] [[$net getNonDefaultRule] getName] [llength [$net getITerms]] pins"
}
close $file

estimate_parasitics -placement
report_insertion_delay cts
tee -file $reports/cts.skew.rpt {report_clock_skew -digits 3}
report_timing_summary cts
tee -file $reports/cts.area.rpt {report_design_area}
write_db $build/6_cts.odb
