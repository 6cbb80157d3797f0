# After the tree step's repair: a correlator macro's clock buffer that shares its capture registers' branch sits
# beside their leaf buffers, so its lead comes out near 0 ns, at the lower edge of the plan's window of -0.02 to
# 0.15 ns, and routing has moved such a lead by up to 0.04 ns (three rounds missed the window by 0.009 to 0.018 ns at
# one macro each). One level up the branch the lead is 0.12 to 0.16 ns with the buffer as it is. Each buffer is tried
# on both nets, each with its own cell and the smaller ones given, and is kept where the lead lies nearest the
# window's middle with the slew at the macro's clock pin within max_slew. A net joined must have room under the
# library's fanout limit of 8. The smaller cells fit the place of the larger, so the placement stays legal.
proc macro_clock_lift {master clock_pin data_patterns masters {low -0.02} {high 0.15} {max_slew 0.15}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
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
    set start_master [$buffer getMaster]

    set nets [list $start]
    set source [$start getFirstOutput]
    if {$source ne "NULL" && [string match "sg13g2_buf_*" [[[$source getInst] getMaster] getName]]} {
      set upper [[[$source getInst] findITerm A] getNet]
      if {$upper ne "NULL" && [$upper getFirstOutput] ne "NULL"} {
        set loads 0
        foreach iterm [$upper getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads < 8} {
          lappend nets $upper
        } else {
          puts "macro clock lift $name: [$upper getName] is at the fanout limit"
        }
      }
    }
    set cells [list $start_master]
    foreach cell_name $masters {
      set cell [$db findMaster $cell_name]
      if {$cell eq "NULL"} {
        error "macro_clock_lift: no cell $cell_name"
      }
      if {$cell ne $start_master} {
        lappend cells $cell
      }
    }

    $buffer setDoNotTouch 0
    set best {}
    set best_error 0.0
    set tried {}
    foreach net $nets {
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      foreach cell $cells {
        $buffer swapMaster $cell
        estimate_parasitics -placement
        set lead [macro_clock_lift_lead $name $clock_pin $captures]
        set slew [get_property [get_pins $name/$clock_pin] slew_max]
        lappend tried [format "%s %s %.3f/%.3f" [$net getName] [$cell getName] $lead $slew]
        if {$slew > $max_slew} {
          continue
        }
        set error [expr {abs($lead - $middle)}]
        if {$best eq "" || $error < $best_error} {
          set best [list $net $cell $lead]
          set best_error $error
        }
      }
    }
    if {$best eq ""} {
      error "macro_clock_lift: no net and cell keep the slew at $name/$clock_pin within $max_slew ns ([join $tried {, }])"
    }
    lassign $best net cell lead
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    $buffer swapMaster $cell
    $buffer setDoNotTouch 1
    estimate_parasitics -placement
    # the net left behind loses its driver if the macro's buffer was its only load
    if {$net ne $start} {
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
      }
    }
    set lead [macro_clock_lift_lead $name $clock_pin $captures]
    puts [format "macro clock lift %s: %s fed from %s, lead %.3f ns (tried net cell lead/slew: %s)" \
      $name [$cell getName] [$net getName] $lead [join $tried {, }]]
    lappend results $lead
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
