# Hold at a macro's inputs by delay on the data paths, which have several nanoseconds of setup to spare. Each round
# puts one delay cell at every input pin of the macros that is short of the margin at either corner (both corners
# loaded) and still has the setup floor, just beyond the macro's pin edge so that the cell drives only the short
# wire to the pin; then the caller's refresh script updates the parasitics. The margin covers the difference
# between the flow's estimate and sign-off's extraction on these paths.
proc pad_macro_inputs {master pin_patterns margin setup_floor cell rounds prefix offset refresh} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      foreach pattern $pin_patterns {
        if {[string match $pattern $name]} {
          lappend pins [list $iterm [sta::find_pin [$inst getName]/$name]]
          break
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "pin_hold: no input of $master matches $pin_patterns"
  }

  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    foreach item $pins {
      lassign $item iterm pin
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $margin && [get_property $pin slack_max] > $setup_floor} {
        lappend short $item
      }
    }
    puts "pin hold: round $round, [llength $short] of [llength $pins] $master inputs short of $margin ns"
    if {[llength $short] == 0} {
      break
    }
    foreach item $short {
      lassign $item iterm pin
      lassign [$iterm getAvgXY] found x y
      set box [[$iterm getInst] getBBox]
      if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set cell_y [expr {[ord::dbu_to_microns [$box yMin]] - $offset - 2.0 * $round}]
      } else {
        set cell_y [expr {[ord::dbu_to_microns [$box yMax]] + $offset + 2.0 * $round}]
      }
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] $cell_y] -buffer_name ${prefix}_$added -net_name ${prefix}_$added
      incr added
    }
    uplevel #0 $refresh
  }

  set worst 1e9
  foreach item $pins {
    set slack [get_property [lindex $item 1] slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts [format "pin hold: %d delay cells on %d %s inputs, worst hold slack %.3f ns" $added [llength $pins] $master $worst]
  return $added
}
