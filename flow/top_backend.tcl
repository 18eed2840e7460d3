source flow/top_stage.tcl

# Sign-off extracts with the kit's nominal rules and scales capacitance by
# 1.12 at slow and 0.88 at fast, so the estimates after placement do alike.
proc read_corner_wire_rc {} {
  read_wire_rc
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      foreach {corner scale} {slow 1.12 fast 0.88} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    }
  }
  close $file
}

# Trunks get the long-life rule. A partition's clock pin drives the root of
# its own tree, so the branch to it counts as a trunk too.
proc top_trunk_nets {} {
  set trunks [longlife_trunk_nets]
  foreach inst [find_partitions] {
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL" && [lsearch -exact $trunks $net] < 0} {
      lappend trunks $net
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks]
}

proc top_trunk_rule {} {
  longlife_trunk_rule
  set trunks [top_trunk_nets]
  foreach net $trunks {
    assign_ndr -ndr longlife_trunk -net [$net getName]
  }
  return $trunks
}
