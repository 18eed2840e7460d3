source flow/longlife.tcl

set corner $::env(FLAT_CORNER)
set partition swf_port
set reports $::env(FLAT_DIR)

# one corner a session, with its own derates
set ::SIGNOFF_ROLE $corner
foreach file [longlife_liberty $corner $::env(FLAT_MACROS)] {
  read_liberty $file
}

read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design swf_top

set instances {}
foreach cell [get_cells -filter "ref_name == $partition"] {
  lappend instances [get_full_name $cell]
}
set instances [lsort $instances]
puts "figure partitions [llength $instances] [join $instances ,]"

# A % in a SPEF's name stands for the kit corner, as in the sign-off
# command's parasitics/slow_1p08V_125C.spef.
set port_spef [string map [list % $longlife_corner($corner)] $::env(FLAT_PORT_SPEF)]
set top_spef [string map [list % $longlife_corner($corner)] $::env(FLAT_TOP_SPEF)]
foreach file [list $port_spef $top_spef] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
# the nets that cross a partition's edge, joined by scripts/stitch_spef.py,
# replace the driver's piece of each
set boundary_spef [string map [list % $corner] $::env(FLAT_BOUNDARY_SPEF)]
set stitched_port_spef [string map [list % $corner] $::env(FLAT_STITCHED_PORT_SPEF)]
set stitched_top_spef [string map [list % $corner] $::env(FLAT_STITCHED_TOP_SPEF)]
foreach file [list $boundary_spef $stitched_port_spef $stitched_top_spef] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set boundary_count 0
set file [open $boundary_spef]
while {[gets $file line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr boundary_count
  }
}
close $file
puts "figure parasitics [file tail $port_spef] [file tail $top_spef]"

proc read_parasitics {} {
  global instances stitched_port_spef stitched_top_spef boundary_spef
  foreach instance $instances {
    read_spef -path $instance $stitched_port_spef
  }
  read_spef $stitched_top_spef
  read_spef $boundary_spef
}

# The SDC's port budgets take the registers' mean clock arrival, so the
# parasitics are read before it. Its loads on the ports count only once the
# parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# A driver without parasitics counts only where its net has a load. Dummy
# loads of the clock tree and unread inputs drive nothing. OpenSTA times each
# net from its driver's parasitics alone, so a load that they leave out,
# such as one on the other side of a partition's edge before the nets were
# joined, counts too.

proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "report_parasitic_annotation names $name, which is neither pin nor port"
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set boundary {}
set section ""
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "whole" && [has_loads $driver]} {
      lappend unannotated $driver
    }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    lappend unannotated $load
    dict set boundary $driver 1
  } else {
    error "report_parasitic_annotation gave a line not understood: $line"
  }
}
puts "figure unannotated [llength $unannotated] [join [lrange $unannotated 0 4] ,]"
puts "figure partial_drivers [dict size $boundary]"
puts "figure boundary_nets $boundary_count"

# Insertion delay is the late arrival of the rising edge at each flip-flop
# and SRAM clock pin. Skew is the spread of the mean of early and late
# arrival, because the derates' on-chip variation already counts in slack.
set sinks [all_registers -clock_pins -clock clk]
set first ""
set last ""
set earliest ""
set latest ""
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set mean [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
  set name [get_full_name $pin]
  set group [lindex [split $name /] 0]
  if {$group ni $instances} {
    set group top
  }
  if {![info exists group_late($group)] || $late > $group_late($group)} {
    set group_late($group) $late
  }
  if {![info exists group_first($group)] || $mean < $group_first($group)} {
    set group_first($group) $mean
  }
  if {![info exists group_last($group)] || $mean > $group_last($group)} {
    set group_last($group) $mean
  }
  if {$latest eq "" || $late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$first eq "" || $mean < $first} {
    set first $mean
    set first_pin $name
  }
  if {$last eq "" || $mean > $last} {
    set last $mean
    set last_pin $name
  }
}
puts "figure sinks [llength $sinks]"
if {[llength $sinks]} {
  puts [format "figure insertion %.3f %s" $latest $latest_pin]
  puts [format "figure skew %.3f %s,%s" [expr {$last - $first}] $first_pin $last_pin]
  foreach group [lsort [array names group_late]] {
    puts [format "figure insertion_%s %.3f" $group $group_late($group)]
    puts [format "figure skew_%s %.3f" $group [expr {$group_last($group) - $group_first($group)}]]
  }
}

# The clock paths of the sinks at the early and the late end, and the
# arrivals of each level's flip-flops and SRAM clock pins, for the record.
# Each path is the capture clock of a check at the sink's cell.
set ends $reports/$corner.clock_ends.rpt
set file [open $ends w]
foreach {kind name} [list early $first_pin late $last_pin] {
  set pin [get_pins $name]
  puts $file [format "%s end %s: early %.3f late %.3f mean %.3f" $kind $name \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]
}
foreach pin $sinks {
  set name [get_full_name $pin]
  set group [lindex [split $name /] 0]
  if {$group ni $instances} {
    set group top
  }
  set kind [expr {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
  lappend arrivals($group,$kind) [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
foreach key [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($key)]
  puts $file [format "%-24s %6d sinks, mean arrival %.3f to %.3f, average %.3f" [string map {, " "} $key] \
    [llength $values] [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
close $file
foreach {kind name} [list early $first_pin late $last_pin] {
  set cell [get_cells -of_objects [get_pins $name]]
  foreach side {min max} {
    set file [open $ends a]
    puts $file "\n$kind end, $side paths to [get_full_name $cell]"
    close $file
    sta::redirect_file_append_begin $ends
    report_checks -to $cell -path_delay $side -format full_clock_expanded -digits 3 -fields {cap slew fanout}
    sta::redirect_file_end
  }
}

proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

puts "figure setup [worst_slack max]"
puts "figure hold [worst_slack min]"

# hold into the partitions from the top, and both ways on cfg_
foreach group {xbi cfg} {
  set pins {}
  foreach instance $instances {
    lappend pins {*}[get_pins -quiet $instance/${group}_*]
  }
  if {![llength $pins]} {
    error "no ${group}_ pins on the partitions"
  }
  puts "figure hold_$group [worst_slack min -through $pins]"
}

# OpenROAD names the buffers of hold repair hold<N>
set top_buffers 0
set port_buffers 0
foreach cell [get_cells -hierarchical *] {
  set path [split [get_full_name $cell] /]
  if {![regexp {^hold[0-9]+$} [lindex $path end]]} continue
  if {[llength $path] == 1} {
    incr top_buffers
  } elseif {[lindex $path 0] eq [lindex $instances 0]} {
    incr port_buffers
  }
}
puts "figure hold_buffers_top $top_buffers"
puts "figure hold_buffers_partition $port_buffers"

# worst paths, for the record
set details $reports/$corner.paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $details
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $details
report_clock_latency -clocks clk -digits 3 >> $details

puts "flat done $corner"
