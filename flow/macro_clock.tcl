# One buffer placed at each macro drives all of the macro's clock pins, so that the pins see the same edge and none
# hangs at the end of a long tree wire. The tree builder has balanced the pins with the registers; the buffer adds
# its own delay, which the plan's clock budget allows, and the macros take no lead. Hold at the macro inputs is
# left to the hold repair that follows, with both corners loaded.
proc macro_clock_buffers {master pin_names buffer offset prefix} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "macro_clock: no instance of $master"
  }
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

  set index 0
  foreach inst $macros {
    set name [$inst getName]
    set first [$inst findITerm [lindex $pin_names 0]]
    set net [$first getNet]
    if {$net eq "NULL"} {
      error "macro_clock: $name/[lindex $pin_names 0] has no net"
    }

    # every clock pin on the net that the tree gave the first
    foreach pin_name [lrange $pin_names 1 end] {
      set iterm [$inst findITerm $pin_name]
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        error "macro_clock: $name/$pin_name has no net"
      }
      if {$old eq $net} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      set loads 0
      foreach load [$old getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      set driver [$old getFirstOutput]
      if {$loads == 0 && $driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }

    # beyond the macro's pin edge, level with the first pin
    lassign [$first getAvgXY] found pin_x pin_y
    if {!$found} {
      error "macro_clock: no location for $name/[lindex $pin_names 0]"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns $pin_x]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set y [expr {[ord::dbu_to_microns [$box yMin]] - $offset}]
    } else {
      set y [expr {[ord::dbu_to_microns [$box yMax]] + $offset}]
    }
    set loads [lmap pin_name $pin_names {get_pins $name/$pin_name}]
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    # insert_buffer places the buffer in the macro's module and numbers its name, so it is found by its load
    set driver [[$first getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer} {
      error "macro_clock: no $buffer drives $name/[lindex $pin_names 0]"
    }
    # supplies first: global_connect leaves a dont_touch instance alone, and the partition's grid check found the
    # bank buffers' supply pins on no net
    global_connect
    [$driver getInst] setDoNotTouch 1
    incr index
  }
  estimate_parasitics -placement

  set mean [register_clock_mean]
  foreach inst $macros {
    foreach pin_name $pin_names {
      set arrival [clock_arrival "[$inst getName]/$pin_name"]
      puts [format "macro clock %s/%s: arrival %.3f ns, %+.3f ns from the registers' mean" [$inst getName] $pin_name \
        $arrival [expr {$arrival - $mean}]]
    }
  }
  return $index
}
