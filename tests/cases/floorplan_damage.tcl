set design $::env(DESIGN)
set output $::env(DAMAGED_DIR)
file mkdir $output/flow

# floorplan copy: core cut by a fifth, so utilization rises
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOORPLAN_DB)
set start_block [[$start getChip] getBlock]
set core [$start_block getCoreArea]
$start_block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMax] - [$core dy] / 5}]]
odb::write_db $start $output/3_pdn.odb

# flow copy with the partition's signal layers up to TopMetal1
foreach file [glob flow/*.tcl] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {^(\s*set_routing_layers.*-signal\s+\S+-)Metal5} $text {\1TopMetal1} text
  set channel [open $output/flow/[file tail $file] w]
  puts -nonewline $channel $text
  close $channel
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc move_to_north {name} {
  global block die
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {$x - 100}] [expr {[$die yMax] - 700}] [expr {$x + 100}] [$die yMax]
}

proc flip {inst} {
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  set mirror [dict create R0 MX MX R0 R180 MY MY R180]
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $mirror [$inst getOrient]]
  lassign [$inst getLocation] x y
  set moved [$inst getBBox]
  $inst setLocation [expr {$x + $x0 - [$moved xMin]}] [expr {$y + $y0 - [$moved yMin]}]
}

# a plain flip-flop in the middle of the core
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] damage_plain_flop]
$flop setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$flop setPlacementStatus PLACED

# chains taken apart, so that the damaged chain below is the only one
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
  }
}

if {$design eq "swf_port"} {
  move_to_north rx_valid

  # clk 100 um up the east edge, xbi_valid to 10 um above the middle of the
  # band, which is the middle of the die
  proc move_up {name distance} {
    global block
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x0 [expr {$y0 + $distance}] $x1 [expr {$y1 + $distance}]
  }
  move_up clk [expr {100 * $dbu}]
  set box [[lindex [[$block findBTerm xbi_valid] getBPins] 0] getBBox]
  move_up xbi_valid [expr {([$die yMin] + [$die yMax]) / 2 + 10 * $dbu - ([$box yMin] + [$box yMax]) / 2}]

  # one ingress macro flipped, one egress macro 10 um out of the core
  foreach inst [$block getInsts] {
    if {[string match *ingress* [$inst getName]] && [[$inst getMaster] isBlock]} {
      flip $inst
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[string match *egress* [$inst getName]] && [[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] + 10 * $dbu}]
      break
    }
  }

  # a cell 5 um beside the route SRAM
  foreach inst [$block getInsts] {
    if {[string match *256x16* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
    }
  }
  set cell [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? "" : $inst}}] .] 0]
  $cell setLocation [expr {[$box xMax] + 5 * $dbu}] [$box yMin]

  # one chain of 501 flip-flops from scan_in[0] to scan_out[0]
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
      expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : ""}}] .]]
  set port [$block findBTerm {scan_in[0]}]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block damage_chain_start]
    $port connect $net
  }
  foreach inst [lrange $flops 0 500] {
    [$inst findITerm SCD] connect $net
    set scan_output [$inst findITerm Q]
    set net [$scan_output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block damage_[$inst getId]]
      $scan_output connect $net
    }
  }
  [$block findBTerm {scan_out[0]}] connect $net

  # a TopMetal2 strap on the partition's grid
  set supply [$block findNet VDD]
  set wire [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal2] \
    [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 10 * $dbu}] STRIPE

  # an L-shaped outline
  set corner_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set corner_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  lassign [lmap value [list [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {$value / double($dbu)}}] die_x die_y core_x0 core_y0 core_x1 core_y1
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_x 0 $die_x $corner_y $corner_x $corner_y $corner_x $die_y 0 $die_y] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_y1 $core_x0 $core_y1]
} else {
  move_to_north rx0_valid

  # u_port1 flipped and 20 um lower, the east partitions 100 um west
  set lower [$block findInst u_port1]
  flip $lower
  $lower setLocation [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMin] - 20 * $dbu}]
  foreach name {u_port2 u_port3} {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] - 100 * $dbu}] [[$inst getBBox] yMin]
  }

  # a chain from a clk register to a pclk register
  set net [[$block findBTerm {scan_in[48]}] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block damage_chain_start]
    [$block findBTerm {scan_in[48]}] connect $net
  }
  foreach pattern {u_crossbar.* u_apb_slave.*} {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} break
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  [$block findBTerm {scan_out[48]}] connect $net

  # TopMetal2 straps removed
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }

  # die 100 um lower, off 1.6:1
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - 100 * $dbu}]]
}

write_db $output/5_dplace.odb
