# macros whose read data leave late, or whose inputs need a long hold, take their clock ahead of the registers:
# each clock pin moves up its branch of the tree to the buffer whose arrival is nearest the registers' mean clock
# arrival less the lead

proc clock_arrival {pin {property arrival_max_rise}} {
  set arrival [get_property [get_pins $pin] $property]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

proc register_clock_mean {{property arrival_max_rise} {clock clk}} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match "*lgcp*" [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        # registers of this clock only: at the top the APB and JTAG registers have clocks of their own
        if {$clock ni [lmap found [get_property [get_pins $name] clocks] {get_name $found}]} {
          continue
        }
        set total [expr {$total + [clock_arrival $name $property]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no register clock pins found"
  }
  puts [format "registers: %d clock pins, mean %s %.3f ns" $count $property [expr {$total / $count}]]
  return [expr {$total / $count}]
}

# earliest and latest clock arrival over the level's own sinks: register clock pins (clock gates left out, as in
# the mean) and the clock pins of its macros other than the partitions, which the flat clock budget counts too.
# Sinks matching the skipped patterns are left out (a branch that is tapped onto the target later).
proc sink_clock_range {{property arrival_max_rise} {clock clk} {skipped {}}} {
  set earliest 1e9
  set latest -1e9
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match "*lgcp*" [$master getName]] || [$master getName] eq "bbr_band"} {
      continue
    }
    if {![$master isSequential] && ![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        # sinks of this clock only: the APB and JTAG registers have clocks of their own in this mode
        if {$clock ni [lmap found [get_property [get_pins $name] clocks] {get_name $found}]} {
          continue
        }
        set skip 0
        foreach pattern $skipped {
          if {[string match $pattern [$inst getName]]} {
            set skip 1
          }
        }
        if {$skip} {
          continue
        }
        set arrival [clock_arrival $name $property]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no sink clock pins found"
  }
  return [list $earliest $latest]
}

proc clock_lead {master_name pin_names lead} {
  set target [expr {[register_clock_mean] - $lead}]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin_name $pin_names {
      set clock [$inst findITerm $pin_name]
      set leaf [$clock getNet]
      set before [clock_arrival "[$inst getName]/$pin_name"]

      # up the branch: each step is the net that feeds the buffer driving the one below
      set best $leaf
      set best_error [expr {abs($before - $target)}]
      set net $leaf
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set net [$input getNet]
        set source [$net getFirstOutput]
        if {$source eq "NULL"} {
          break
        }
        set arrival [clock_arrival "[[$source getInst] getName]/[[$source getMTerm] getName]"]
        if {abs($arrival - $target) < $best_error} {
          set best $net
          set best_error [expr {abs($arrival - $target)}]
        }
        if {$arrival < $target} {
          break
        }
      }

      if {$best ne $leaf} {
        $clock disconnect
        $clock connect $best
        incr moved

        # a leaf buffer left without loads goes with its net
        set loads 0
        foreach iterm [$leaf getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        set driver [$leaf getFirstOutput]
        if {$loads == 0 && $driver ne "NULL"} {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $leaf
        }
        estimate_parasitics -placement
      }
      puts [format "%s/%s: clock arrival %.3f ns, now %.3f ns against a target of %.3f ns" [$inst getName] $pin_name \
        $before [clock_arrival "[$inst getName]/$pin_name"] $target]
    }
  }
  return $moved
}
