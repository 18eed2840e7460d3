# Chain 3 loses one register: its last register takes the scan input of the
# register before it, so the chain shifts one cycle short and the scan shift
# must fail on chain 3 alone.
set block [ord::get_db_block]

# the scan register behind a net, through buffers
proc scan_register_behind {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "[$net getName] has no driver"
    }
    if {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "[$driver getName] on the chain is neither buffer nor scan register"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set last [scan_register_behind [[$block findBTerm {scan_out[3]}] getNet]]
set previous [scan_register_behind [[$last findITerm SCD] getNet]]
set bypass [[$previous findITerm SCD] getNet]
[$last findITerm SCD] disconnect
[$last findITerm SCD] connect $bypass
puts "chain 3: [$last getName] now shifts from the source of [$previous getName]"
