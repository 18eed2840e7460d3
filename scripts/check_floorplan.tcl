source flow/longlife.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set design $::env(DESIGN)
set build [setting BUILD_DIR build/$design]
set placed_db [setting PLACED_DB $build/5_dplace.odb]
set floorplan_db [setting FLOORPLAN_DB $build/3_pdn.odb]
set flow_dir [setting FLOW_DIR flow]
set partition [expr {$design eq "swf_port"}]
if {$design ni {swf_port swf_top}} {
  error "DESIGN must be swf_port or swf_top, not $design"
}

set failures 0
proc report {name measured target pass} {
  global failures
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  puts [format "%-4s %-14s %s (target %s)" $verdict $name $measured $target]
}

proc note {name text} {
  puts [format "%-4s %-14s %s" note $name $text]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc sample {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text ", ..."
  }
  return $text
}

# utilization before placement
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_masters {}
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macro_masters [$master getName] 1
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$start_block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
set measured [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %s x %s um) in %s" $utilization \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [um [$core dx]] [um [$core dy]] \
  [file tail $floorplan_db]]
# The outline is computed at 53% from the scan netlist. Row rounding of the
# height and the floorplan's buffer removal and tie cells move the figure by a
# few tenths, while a wrong cell or macro area moves it by whole points.
if {$partition} {
  report utilization $measured "53% +-1.5" [expr {abs($utilization - 53.0) <= 1.5}]
} else {
  note utilization "$measured, no target at the top"
}

# placed database
set srams [lsearch -all -inline -glob [dict keys $macro_masters] RM_IHPSG13_*]
foreach file [longlife_liberty slow $srams] {
  read_liberty $file
}
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
note database $placed_db

# outline
set outline "[um [$die dx]] x [um [$die dy]] um"
if {[[$block getDieAreaPolygon] isRect]} {
  report outline "rectangle $outline" rectangle 1
} else {
  report outline "polygon within $outline" rectangle 0
}
if {!$partition} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  report aspect [format %.4f $aspect] "1.6 +-0.005" [expr {abs($aspect - 1.6) <= 0.005}]
}

# macros inside the core and apart
set macros {}
set outside {}
set overlaps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName] and [$other getName]"
    }
  }
  lappend macros $inst
}
report macros "[llength $macros] placed, [llength $outside] outside the core, [llength $overlaps] overlaps\
  [sample [concat $outside $overlaps]]" "inside the core, no overlap" \
  [expr {[llength $macros] && ![llength $outside] && ![llength $overlaps]}]

# The pin edge is the edge of the placed macro nearest to most of its signal
# pins, taken from the pin shapes as placed.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set count [dict create north 0 south 0 east 0 west 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    dict incr count $nearest
  }
  set sorted [lsort -integer -decreasing -stride 2 -index 1 $count]
  return [lrange $sorted 0 1]
}

proc macro_set {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern "[[$inst getMaster] getName] [$inst getName]"]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

if {$partition} {
  set ingress [macro_set "*512x64* *ingress*"]
  set egress [macro_set "*512x64* *egress*"]
  set route [macro_set "*256x16* *"]
  report "macro set" "[llength $ingress] ingress, [llength $egress] egress, [llength $route] route" \
    "2, 2, 1" [expr {[llength $ingress] == 2 && [llength $egress] == 2 && [llength $route] == 1}]
  if {[llength $ingress] != 2 || [llength $egress] != 2 || [llength $route] != 1} {
    error "the macro set does not match the floorplan"
  }

  # ingress row south with pins north, egress row north with pins south
  foreach {row side facing} {ingress south north egress north south} {
    set levels {}
    foreach inst [set $row] {
      set box [$inst getBBox]
      lappend levels [expr {$side eq "south" ? [$box yMin] : [$box yMax]}]
      set distance [expr {$side eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
      lassign [pin_edge $inst] edge pins
      set total [llength [lsearch -all -not -inline -regexp [lmap iterm [$inst getITerms] {$iterm getSigType}] {POWER|GROUND}]]
      report orientation "[$inst getName] [um $distance] um from the $side core edge, $pins of $total pins face $edge" \
        "$side row within 20 um, pins $facing" \
        [expr {$distance >= 0 && $distance <= 20 * $dbu && $edge eq $facing}]
    }
    report "$row row" "$side edges at [join [lmap level $levels {um $level}] " and "] um" "one row" \
      [expr {[lindex $levels 0] == [lindex $levels 1]}]
  }

  # route SRAM in the band, in the west quarter
  set band_low [tcl::mathfunc::max {*}[lmap inst $ingress {[$inst getBBox] yMax}]]
  set band_high [tcl::mathfunc::min {*}[lmap inst $egress {[$inst getBBox] yMin}]]
  set box [[lindex $route 0] getBBox]
  set west_limit [expr {[$core xMin] + [$core dx] / 4}]
  report orientation "[[lindex $route 0] getName] x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]] um" \
    "band [um $band_low] to [um $band_high], centre west of [um $west_limit]" \
    [expr {[$box yMin] >= $band_low && [$box yMax] <= $band_high && ([$box xMin] + [$box xMax]) / 2 <= $west_limit}]

  # halo
  set halo [expr {20 * $dbu}]
  set closest {}
  set gap_min 1e12
  set inside {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set fence [$macro getBBox]
      set gap [expr {max([$fence xMin] - [$box xMax], [$box xMin] - [$fence xMax], \
        [$fence yMin] - [$box yMax], [$box yMin] - [$fence yMax])}]
      if {$gap < $gap_min} {
        set gap_min $gap
        set closest "[$inst getName] beside [$macro getName]"
      }
      if {$gap < $halo} {
        lappend inside [$inst getName]
      }
    }
  }
  report halo "nearest cell [um $gap_min] um ($closest), [llength $inside] cells closer than 20 um,\
    $unplaced unplaced" "20 um" [expr {![llength $inside] && !$unplaced}]
} else {
  set plan {
    u_port0 {R0 north west}
    u_port1 {MX south west}
    u_port2 {MY north east}
    u_port3 {R180 south east}
  }
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set boxes [dict create]
  foreach {name place} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name is missing"
    }
    set box [$inst getBBox]
    dict set boxes $name $box
    set row [expr {[$box yMin] + [$box yMax] > 2 * $middle_y ? "north" : "south"}]
    set side [expr {[$box xMin] + [$box xMax] > 2 * $middle_x ? "east" : "west"}]
    report orientation "$name [$inst getOrient] $row-$side" [join $place " "] \
      [expr {[list [$inst getOrient] $row $side] eq $place}]
  }
  set spine [expr {min([[dict get $boxes u_port2] xMin], [[dict get $boxes u_port3] xMin]) \
    - max([[dict get $boxes u_port0] xMax], [[dict get $boxes u_port1] xMax])}]
  report spine "[um $spine] um" "at least 400 um" [expr {$spine >= 400 * $dbu}]
  foreach {north south} {u_port0 u_port1 u_port2 u_port3} {
    set channel [expr {[[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax]}]
    report channel "$north to $south [um $channel] um" "0 to 40 um" [expr {$channel >= 0 && $channel <= 40 * $dbu}]
  }
}

# pin sides
proc pin_place {bterm} {
  global die
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {none 0}
  }
  set box [[lindex $pins 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $y]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $y]
  }
  return [list inside $y]
}

if {$partition} {
  set band_middle [expr {($band_low + $band_high) / 2}]
  set rules [list \
    rx_ {rx_*} west $band_low $band_middle \
    tx_ {tx_*} west $band_middle $band_high \
    east {clk rst_n scan_en test_mode scan_in* scan_out* xbo_* xbi_* cfg_* evt_*} east $band_low $band_middle]
} else {
  set rules {}
  foreach port {0 1 2 3} {
    set box [dict get $boxes u_port$port]
    set side [expr {$port < 2 ? "west" : "east"}]
    lappend rules "port $port" [list rx${port}_* tx${port}_*] $side [$box yMin] [$box yMax]
  }
  lappend rules south {apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*} south [$die yMin] [$die yMax]
}
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group {}
  foreach {label patterns side low high} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $label
      }
    }
    if {$group ne ""} break
  }
  lassign [pin_place $bterm] edge y
  dict lappend groups $group [list $name $edge $y]
}
foreach {label patterns side low high} $rules {
  set pins [expr {[dict exists $groups $label] ? [dict get $groups $label] : {}}]
  set wrong {}
  foreach pin $pins {
    lassign $pin name edge y
    if {$edge ne $side || $y < $low || $y > $high} {
      lappend wrong "$name $edge [um $y]"
    }
  }
  set span [expr {$side eq "south" ? "" : " y [um $low] to [um $high] um"}]
  report "pins $label" "[expr {[llength $pins] - [llength $wrong]}] of [llength $pins] on the rule [sample $wrong]" \
    "$side$span" [expr {[llength $pins] && ![llength $wrong]}]
}
if {[dict exists $groups {}]} {
  report "pins other" "[llength [dict get $groups {}]] outside the pin plan\
    [sample [lmap pin [dict get $groups {}] {lindex $pin 0}]]" none 0
}
if {$partition} {
  set clock [lsearch -inline -index 0 [dict get $groups east] clk]
  set lowest [tcl::mathfunc::min {*}[lmap pin [dict get $groups east] {lindex $pin 2}]]
  report "pins clk" "y [um [lindex $clock 2]] um, lowest east pin [um $lowest] um" \
    "south end of the east group" [expr {[lindex $clock 1] eq "east" && [lindex $clock 2] == $lowest}]
}

# scan flip-flops
set flops [dict create]
set kinds [dict create]
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set library_cell [get_lib_cells -of_objects $cell]
  dict incr kinds [get_name $library_cell]
  set test [$library_cell test_cell]
  if {$test eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  set ports [dict create]
  set iterator [$test liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    dict set ports [sta::LibertyPort_scan_signal_type $port] [$port bus_name]
  }
  $iterator finish
  dict set flops [$inst getName] [list $inst [$inst findITerm [dict get $ports input]] \
    [$inst findITerm [dict get $ports output]]]
}
report "scan cells" "[dict size $flops] of [expr {[dict size $flops] + [llength $plain]}] flip-flops scan ($kinds)\
  [sample $plain]" "every flip-flop" [expr {[dict size $flops] && ![llength $plain]}]

# Loads of a net, through buffers and inverters that may sit on a chain.
proc loads {net} {
  set iterms {}
  set bterms [lsearch -all -inline -not -exact [lmap bterm [$net getBTerms] {
    expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : ""}}] {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [loads [$output getNet]] more_iterms more_bterms
          lappend iterms {*}$more_iterms
          lappend bterms {*}$more_bterms
        }
      }
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $bterms]
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, from the cells' liberty clock pins.
proc clock_pin {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [$cell find_liberty_port [[$iterm getMTerm] getName]] is_clock]} {
      return $iterm
    }
  }
  return {}
}

proc clock_port {iterm} {
  while {$iterm ne {} && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [lsearch -inline -regexp [lmap term [$net getITerms] {
      expr {[$term isOutputSignal] ? $term : ""}}] .]
    if {$driver eq {}} break
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set iterm [lsearch -inline -regexp [lmap term [$inst getITerms] {
        expr {[$term isInputSignal] ? $term : ""}}] .]
    } else {
      set iterm [clock_pin $inst]
    }
  }
  return none
}

set scan_inputs [dict create]
dict for {name flop} $flops {
  dict set scan_inputs [lindex $flop 1] $name
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  lassign [loads [$bterm getNet]] iterms
  set first [lsearch -all -inline -regexp [lmap iterm $iterms {
    expr {[dict exists $scan_inputs $iterm] ? [dict get $scan_inputs $iterm] : ""}}] .]
  if {[llength $first]} {
    lappend chains [$bterm getName] [lindex $first 0]
  }
}

# chains, from each scan input to a scan output
if {![llength $chains]} {
  note chains "not applicable yet: no scan_in port drives the scan input of a flip-flop, so the chains are not stitched"
} else {
  set chained [dict create]
  foreach {port name} $chains {
    set length 0
    set clocks [dict create]
    set end "a fork"
    while {1} {
      if {[dict exists $chained $name]} {
        set end "a loop at $name"
        break
      }
      dict set chained $name 1
      incr length
      lassign [dict get $flops $name] inst scan_in scan_out
      dict set clocks [clock_port [clock_pin $inst]] 1
      set net [$scan_out getNet]
      if {$net eq "NULL"} {
        set end "$name with an open scan output"
        break
      }
      lassign [loads $net] iterms bterms
      set next [lsearch -all -inline -regexp [lmap iterm $iterms {
        expr {[dict exists $scan_inputs $iterm] ? [dict get $scan_inputs $iterm] : ""}}] .]
      set outputs [lsearch -all -inline -glob [lmap bterm $bterms {$bterm getName}] scan_out*]
      if {[llength $next] == 1 && ![llength $outputs]} {
        set name [lindex $next 0]
      } elseif {![llength $next] && [llength $outputs] == 1} {
        set end [lindex $outputs 0]
        break
      } elseif {![llength $next] && ![llength $outputs]} {
        set end "$name, which reaches no scan output"
        break
      } else {
        break
      }
    }
    report chain "$port: $length flip-flops, clocks [dict keys $clocks], ends at $end" \
      "at most 500, one clock, ends at scan_out" \
      [expr {$length <= 500 && [dict size $clocks] == 1 && [string match scan_out* $end]}]
  }
  report "chain cover" "[dict size $chained] of [dict size $flops] scan flip-flops on a chain" "every one" \
    [expr {[dict size $chained] == [dict size $flops]}]
}

# routing layers
set signal_top [expr {$partition ? "Metal5" : "TopMetal2"}]
set grid_top [expr {$partition ? "TopMetal1" : "TopMetal2"}]
set settings {}
foreach file [lsort [glob -directory $flow_dir *.tcl]] {
  set name [file tail $file]
  if {[string match top_* $name] == $partition} continue
  set channel [open $file]
  foreach {line layer} [regexp -all -inline -line {^\s*set_routing_layers.*-signal\s+\S+-(\S+)} [read $channel]] {
    lappend settings "$name $layer"
  }
  close $channel
}
set tech [ord::get_db_tech]
set limit [[$tech findLayer $signal_top] getRoutingLevel]
set highest {}
foreach setting $settings {
  set layer [$tech findLayer [lindex $setting 1]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $limit} {
    lappend highest $setting
  }
}
set at_limit [lsearch -all -inline -index 1 -exact $settings $signal_top]
if {$partition} {
  report "signal layers" "top signal layer by [sample $settings]" $signal_top \
    [expr {[llength $settings] && [llength $at_limit] == [llength $settings]}]
} else {
  report "signal layers" "top signal layer by [sample $settings]" "at most $signal_top" \
    [expr {[llength $settings] && ![llength $highest]}]
}

set grid_level 0
set grid_layer none
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $grid_level} {
        set grid_level [$layer getRoutingLevel]
        set grid_layer [$layer getName]
      }
    }
  }
}
set supply_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
report "grid layers" "grid up to $grid_layer, supply pins on [dict keys $supply_layers]" $grid_top \
  [expr {$grid_layer eq $grid_top && [dict keys $supply_layers] eq $grid_top}]

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
