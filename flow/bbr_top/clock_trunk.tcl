# The partitions' clk pins hang on a trunk of placed buffers: a chain at the clk port in the north edge centre,
# one buffer in the strip above the middle channel, one above each outer channel, and from there equal wires to
# a buffer at each of the four pins. The top's own tree and the trunk leave the chain at the stages that put each partition's
# registers (pin arrival plus the latency of its view) on the mean arrival of the top's registers at both corners. The buffers are the
# tree builder's own kind, so the trunk follows the tree across corners; there are no delay cells on it.

# a view's latency file: mean register arrival, register count, earliest and latest sink (macro clock pins included)
proc read_latency {file} {
  if {![file exists $file]} {
    error "clock_trunk: no partition latency at $file"
  }
  set handle [open $file]
  set fields [read $handle]
  close $handle
  lassign $fields mean count earliest latest
  foreach value [list $mean $earliest $latest] {
    if {![string is double -strict $value]} {
      error "clock_trunk: no mean, earliest and latest arrival in $file"
    }
  }
  return [list $mean $earliest $latest]
}

proc trunk_inst {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "clock_trunk: cannot create $name"
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# a net never shares its driver's name: SPEF readers then take the net's nodes for the instance's pins
proc trunk_net {block name} {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# the early arrival at the fast corner, scaled to the late one by the derates
proc fast_late {arrival} {
  return [expr {$arrival * 1.05 / 0.95}]
}

# earliest and latest partition pin arrival
proc band_pin_range {bands property} {
  set arrivals [lmap inst $bands {clock_arrival "[$inst getName]/clk" $property}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# flat spread of every sink of both levels: the top's own sinks, and each partition pin plus the partition's
# earliest and latest sink from its view
proc flat_spread {top_range pin_range view} {
  lassign $top_range top_early top_late
  lassign $pin_range pin_early pin_late
  lassign $view mean earliest latest
  set early [expr {min($top_early, $pin_early + $earliest)}]
  set late [expr {max($top_late, $pin_late + $latest)}]
  return [expr {$late - $early}]
}

proc band_pin_arrivals {bands property} {
  set total 0.0
  foreach inst $bands {
    set total [expr {$total + [clock_arrival "[$inst getName]/clk" $property]}]
  }
  return [expr {$total / [llength $bands]}]
}

# later_tapped: sinks whose branch is tapped onto the target after the trunk (the test clock mux's), left out of the
# flat spread while the stage is chosen
proc build_band_trunk {views chain_cell trunk_cell chain_length {later_tapped {}}} {
  set view_slow [read_latency [file join $views bbr_band_slow.latency]]
  set view_fast [read_latency [file join $views bbr_band_fast.latency]]
  set latency_slow [lindex $view_slow 0]
  set latency_fast [lindex $view_fast 0]
  # the fast view's arrivals are late ones; the top's fast arrivals are read early and scaled to late
  set view_fast_late $view_fast
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chain_master [$db findMaster $chain_cell]
  set trunk_master [$db findMaster $trunk_cell]

  # partitions west to east, and their pins on the band_clock net
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bbr_band"} {
      lappend bands $inst
    }
  }
  set bands [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $bands]
  if {[llength $bands] != 4} {
    error "clock_trunk: expected four partitions, found [llength $bands]"
  }
  set band_clock [$block findNet band_clock]
  if {$band_clock eq "NULL"} {
    error "clock_trunk: no band_clock net"
  }
  set pin_y 0
  set pin_x {}
  foreach inst $bands {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend pin_x [ord::dbu_to_microns $x]
    set pin_y [ord::dbu_to_microns $y]
    [$inst findITerm clk] disconnect
  }
  odb::dbNet_destroy $band_clock

  # chain at the port, stacked south from the core's top row
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
  set chain {}
  set input $port_net
  for {set stage 0} {$stage < $chain_length} {incr stage} {
    set inst [trunk_inst $block $chain_master clock_trunk_chain_$stage $port_x [expr {$core_top - 8.0 - 3.78 * $stage}]]
    [$inst findITerm A] connect $input
    set input [trunk_net $block clock_trunk_chain_$stage]
    [$inst findITerm X] connect $input
    lappend chain $inst
  }

  # split above the middle channel, then above each outer channel (the pins stand at the partitions' centres, so
  # these lie on the channels' centre lines), then to the pins; every trunk buffer stands above the strip's
  # cell-free band, at least 35 um above the partitions, and every pin sees the same wire
  set split_y [expr {$pin_y + 38.78}]
  set middle [trunk_inst $block $trunk_master clock_trunk_middle [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}] $split_y]
  set west [trunk_inst $block $trunk_master clock_trunk_west [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] $split_y]
  set east [trunk_inst $block $trunk_master clock_trunk_east [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}] $split_y]
  set middle_net [trunk_net $block clock_trunk_middle]
  set west_net [trunk_net $block clock_trunk_west]
  set east_net [trunk_net $block clock_trunk_east]
  [$middle findITerm X] connect $middle_net
  [$west findITerm A] connect $middle_net
  [$east findITerm A] connect $middle_net
  [$west findITerm X] connect $west_net
  [$east findITerm X] connect $east_net

  # a buffer at each pin: the long wires end on buffer inputs, so the partitions see a sharp edge, as their views
  # assume, and the last stage scales across corners like the rest of the tree (a branch buffer driving two pins
  # over 573 um gave 0.44 ns of slew and a stage 0.62 times as fast at the fast corner as at the slow one)
  foreach inst $bands x $pin_x branch [list $west_net $west_net $east_net $east_net] {
    set index [lsearch $bands $inst]
    set leaf [trunk_inst $block $trunk_master clock_trunk_band_$index $x [expr {$pin_y + 35.0}]]
    set leaf_net [trunk_net $block clock_trunk_band_$index]
    [$leaf findITerm A] connect $branch
    [$leaf findITerm X] connect $leaf_net
    [$inst findITerm clk] connect $leaf_net
  }

  # the top's own tree and the partitions' trunk each take one stage of the chain; the pair is chosen that makes the
  # larger corner's flat spread of every sink of both levels smallest (the partitions' registers cannot sit on the
  # top's mean at both corners, since the partition's latency and a trunk stage scale differently across corners)
  set tree_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [lindex $chain 0]} {
      lappend tree_loads $iterm
    }
  }
  if {[llength $tree_loads] == 0} {
    error "clock_trunk: the tree builder left no load on the clk port"
  }
  set middle_input [$middle findITerm A]
  set best {}
  set best_cost 1e9
  foreach {moving fixed} {trunk tree tree trunk} {
    for {set stage 0} {$stage < $chain_length} {incr stage} {
      set taps [dict create $moving $stage $fixed 0]
      trunk_taps $chain $middle_input $tree_loads [dict get $taps trunk] [dict get $taps tree]
      set slow [expr {[band_pin_arrivals $bands arrival_max_rise] + $latency_slow - [register_clock_mean arrival_max_rise]}]
      set fast [expr {[fast_late [band_pin_arrivals $bands arrival_min_rise]] + $latency_fast \
        - [fast_late [register_clock_mean arrival_min_rise]]}]
      set spread_slow [flat_spread [sink_clock_range arrival_max_rise clk $later_tapped] \
        [band_pin_range $bands arrival_max_rise] $view_slow]
      set top_fast [lmap value [sink_clock_range arrival_min_rise clk $later_tapped] {fast_late $value}]
      set pins_fast [lmap value [band_pin_range $bands arrival_min_rise] {fast_late $value}]
      set spread_fast [flat_spread $top_fast $pins_fast $view_fast_late]
      # ties on the larger corner go to the smaller spread at the other corner
      set cost [expr {max($spread_slow, $spread_fast) + 0.001 * min($spread_slow, $spread_fast)}]
      puts [format "clock trunk: trunk after stage %d, tree after stage %d, partition registers %+.3f ns (slow) %+.3f ns (fast) from the top's mean, flat spread %.3f ns (slow) %.3f ns (fast)" \
        [dict get $taps trunk] [dict get $taps tree] $slow $fast $spread_slow $spread_fast]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list [dict get $taps trunk] [dict get $taps tree]]
      }
      # past the best, the spread only grows
      if {$cost > $best_cost + 0.3} {
        break
      }
    }
  }
  lassign $best trunk_stage tree_stage
  trunk_taps $chain $middle_input $tree_loads $trunk_stage $tree_stage
  set last [expr {max($trunk_stage, $tree_stage)}]
  for {set stage [expr {$chain_length - 1}]} {$stage > $last} {incr stage -1} {
    set net [[[lindex $chain $stage] findITerm X] getNet]
    odb::dbInst_destroy [lindex $chain $stage]
    odb::dbNet_destroy $net
  }
  global_connect
  estimate_parasitics -placement
  puts [format "clock trunk: %d chain stages, trunk after stage %d, tree after stage %d, larger flat spread %.3f ns (estimate)" \
    [expr {$last + 1}] $trunk_stage $tree_stage $best_cost]
  return $best
}

proc trunk_taps {chain middle_input tree_loads trunk_stage tree_stage} {
  $middle_input disconnect
  $middle_input connect [[[lindex $chain $trunk_stage] findITerm X] getNet]
  set tree_net [[[lindex $chain $tree_stage] findITerm X] getNet]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  estimate_parasitics -placement
}

# In shift and capture the APB registers take clk through the test clock mux and their own branch. The mux input
# moves to the chain stage or tree net whose arrival puts those registers nearest the top's mean.
proc tap_test_clock {mux_pin register_prefix} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $mux_pin]
  if {$iterm eq "NULL"} {
    error "clock_trunk: no pin $mux_pin"
  }
  set mean [register_clock_mean arrival_max_rise]
  set before [clock_arrival $mux_pin]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $register_prefix [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] ne "NULL"} {
        set total [expr {$total + [clock_arrival "[$inst getName]/[[$pin getMTerm] getName]"]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "clock_trunk: no registers match $register_prefix"
  }
  set branch [expr {$total / $count - $before}]
  set wanted [expr {$mean - $branch}]

  # candidates: the nets up the pin's branch to the root, and the chain at the port
  set candidates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend candidates $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach net [$block getNets] {
    if {[string match clock_trunk_chain_* [$net getName]]} {
      lappend candidates $net
    }
  }

  set best [$iterm getNet]
  set best_error [expr {abs($before - $wanted)}]
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    if {abs($arrival - $wanted) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $wanted)}]
    }
  }
  set leaf [$iterm getNet]
  if {$best ne $leaf} {
    $iterm disconnect
    $iterm connect $best
    set loads 0
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal]} {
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
  puts [format "test clock tap %s: arrival %.3f ns, now %.3f ns on %s, against %.3f ns for a branch of %.3f ns" \
    $mux_pin $before [clock_arrival $mux_pin] [$best getName] $wanted $branch]
}
