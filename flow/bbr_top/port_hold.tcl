# A partition's port registers may lag the top's launch registers by the skew that the clock budget allows between
# the levels, which no balancing removes. The paths into the partitions therefore get delay cells at the partition
# pins until their hold slack covers that skew at both corners; they have several nanoseconds of setup to spare.
# Each round adds one cell to every pin still short, then estimates the parasitics once. The cells stand above the
# strip's cell-free band, 36 um or more above the pins.
proc pad_band_inputs {pin_patterns margin setup_floor cell rounds} {
  set pins {}
  foreach pattern $pin_patterns {
    foreach pin [get_pins -quiet u_band*/$pattern] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "port_hold: no partition pins match $pin_patterns"
  }

  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $margin && [get_property $pin slack_max] > $setup_floor} {
        lappend short $pin
      }
    }
    puts "port hold: round $round, [llength $short] of [llength $pins] partition inputs short of $margin ns"
    if {[llength $short] == 0} {
      break
    }
    foreach pin $short {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 36.0 + 4.0 * $round}]] \
        -buffer_name port_hold_$added -net_name port_hold_$added
      incr added
    }
    estimate_parasitics -placement
  }

  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts [format "port hold: %d delay cells on %d partition inputs, worst hold slack %.3f ns" $added [llength $pins] $worst]
  return $added
}
