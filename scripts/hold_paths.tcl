# worst hold path through every hold buffer of a final database, at one corner
# usage (from the repository root, one corner a session):
#   HOLD_LEVEL=swf_port HOLD_CORNER=fast HOLD_BUILD=<build of make signoff> HOLD_OUT=out.tsv \
#     openroad -threads 2 -exit -no_init scripts/hold_paths.tcl

foreach variable {HOLD_LEVEL HOLD_CORNER HOLD_BUILD HOLD_OUT} {
  if {![info exists ::env($variable)]} {
    puts "hold paths: $variable is not set"
    exit 1
  }
}
set level $::env(HOLD_LEVEL)
set role $::env(HOLD_CORNER)
set build $::env(HOLD_BUILD)
array set kit_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner $kit_corner($role)

# The same libraries as sign-off's own timing run of this corner, which
# patches the 512x64 view at fast.
set file [open $build/signoff/$level/timing/func/$corner/sta.tcl]
set text [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  puts "hold paths: no library list in sign-off's timing run of $level at $corner"
  exit 1
}
suppress_message STA 1212
# Sign-off ran in another checkout, whose build folder is this one.
regexp {set ::so::root "([^"]*)"} $text -> signoff_root
foreach library [lmap word $libraries {string trim $word \"}] {
  if {![file exists $library] && [string first $signoff_root/build/ $library] == 0} {
    set library $build/[string range $library [string length $signoff_root/build/] end]
  }
  read_liberty $library
}
read_db $build/$level/6_final.odb
set spef $build/signoff/$level/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# derates of this corner, as in sign-off
set ::SIGNOFF_ROLE $role
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

proc clock_arrival {pin {min_max min}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  format %.4f [expr {[$path arrival] * 1e9}]
}

sta::worst_slack_cmd min
set out [open $::env(HOLD_OUT) w]
puts $out "hold\tstartpoint\tendpoint\tslack_ns\tlaunch_ns\tcapture_ns\tskew_ns"
set count 0
foreach inst [get_cells -filter "ref_name == sg13g2_dlygate4sd3_1"] {
  set name [get_full_name $inst]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set ends [find_timing_paths -path_delay min -through [get_pins $name/X] -group_path_count 1]
  if {![llength $ends]} {
    puts $out "$name\tnone\tnone\t\t\t\t"
    continue
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]

  # Both clock arrivals are the early ones of the rising edge, so that the
  # skew carries no derate between launch and capture.
  set launch ""
  set capture ""
  set start_cell [$start instance]
  if {$start_cell ne "NULL" && ![$start is_top_level_port]} {
    foreach pin [get_pins -quiet -of_objects $start_cell] {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
        set launch [clock_arrival $pin]
      }
    }
  }
  set capture_pin [get_property $end endpoint_clock_pin]
  if {$capture_pin ne "NULL" && $capture_pin ne ""} {
    set capture [clock_arrival $capture_pin]
  }
  set skew ""
  if {$launch ne "" && $capture ne ""} {
    set skew [format %.4f [expr {$capture - $launch}]]
  }
  puts $out [join [list $name [get_full_name $start] [get_full_name $finish] \
    [format %.4f [get_property $end slack]] $launch $capture $skew] \t]
  incr count
}
close $out
puts "hold paths: $count hold buffers at $role"
