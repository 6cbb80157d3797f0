# After macro_clock_share: a correlator macro's clock buffer that shares its capture registers' branch sits beside
# their leaf buffers, so its lead comes out near 0 ns, at the lower edge of the plan's window of -0.02 to 0.15 ns,
# and routing has moved such a lead by up to 0.03 ns either way (three rounds missed the window by 0.009 to 0.018 ns
# at one macro each). Each buffer is tried on the net one level above its present one, where that net's driver is a
# buffer and has room under the library's fanout limit of 8, and is kept on whichever of the two nets gives the lead
# nearest the window's middle.
proc macro_clock_lift {master clock_pin data_patterns {low -0.02} {high 0.15}} {
  set block [ord::get_db_block]
  set middle [expr {($low + $high) / 2.0}]
  set results {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    set data {}
    foreach pattern $data_patterns {
      foreach pin [get_pins -quiet $name/$pattern] {
        lappend data $pin
      }
    }
    if {[llength $data] == 0} {
      error "macro_clock_lift: no read data pins $data_patterns on $name"
    }
    set captures {}
    foreach end [get_fanout -from $data -endpoints_only -flat] {
      set clock [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
      if {[llength $clock] == 1} {
        lappend captures [get_full_name $clock]
      }
    }
    if {[llength $captures] == 0} {
      error "macro_clock_lift: no register captures the read data of $name"
    }

    set driver [[[$inst findITerm $clock_pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "macro_clock_lift: nothing drives $name/$clock_pin"
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set start [$input getNet]
    set lead_start [macro_clock_lift_lead $name $clock_pin $captures]

    set source [$start getFirstOutput]
    set upper NULL
    if {$source ne "NULL" && [string match "sg13g2_buf_*" [[[$source getInst] getMaster] getName]]} {
      set upper [[[$source getInst] findITerm A] getNet]
    }
    if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} {
      puts [format "macro clock lift %s: no buffered net above %s, lead %.3f ns kept" $name [$start getName] $lead_start]
      lappend results $lead_start
      continue
    }
    set loads 0
    foreach iterm [$upper getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      puts [format "macro clock lift %s: %s is at the fanout limit, lead %.3f ns kept" $name [$upper getName] $lead_start]
      lappend results $lead_start
      continue
    }

    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set lead_upper [macro_clock_lift_lead $name $clock_pin $captures]
    if {abs($lead_upper - $middle) < abs($lead_start - $middle)} {
      $buffer setDoNotTouch 1
      # the net left behind loses its driver if the macro's buffer was its only load
      set left 0
      foreach iterm [$start getITerms] {
        if {[$iterm isInputSignal]} {
          incr left
        }
      }
      if {$left == 0} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $start
        estimate_parasitics -placement
        set lead_upper [macro_clock_lift_lead $name $clock_pin $captures]
      }
      puts [format "macro clock lift %s: buffer fed from %s, lead %.3f ns (%.3f ns from %s)" \
        $name [$upper getName] $lead_upper $lead_start [$start getName]]
      lappend results $lead_upper
    } else {
      $input disconnect
      $input connect $start
      $buffer setDoNotTouch 1
      estimate_parasitics -placement
      puts [format "macro clock lift %s: from %s the lead would be %.3f ns, %.3f ns from %s kept" \
        $name [$upper getName] $lead_upper $lead_start [$start getName]]
      lappend results $lead_start
    }
  }
  if {[llength $results] == 0} {
    error "macro_clock_lift: no instance of $master"
  }
  return $results
}

# the capture registers' mean clock arrival less the macro clock pin's, at the loaded corner
proc macro_clock_lift_lead {name clock_pin captures} {
  set arrivals [lmap pin $captures {clock_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean - [clock_arrival $name/$clock_pin]}]
}
