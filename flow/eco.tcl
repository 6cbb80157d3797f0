# timing and electrical repair on the routed database, with the parasitics of eco_extract.tcl; the nets whose
# pins change or move are routed again and every other wire stays
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

proc obstruction_keys {} {
  set keys {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    lappend keys [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $keys
}

# the level's own global-route settings, read as its main route reads them. The database already holds the main
# route's blockages, so the copies that the settings make again are removed. The top's script also buffers and
# places cells after its settings, and it returns before those steps when route_settings_only is set.
set main_obstructions [obstruction_keys]
set route_settings_only 1
source $::env(PRE_GLOBAL_ROUTE_TCL)
set seen {}
set duplicates 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $seen $key] && [lsearch -exact $main_obstructions $key] >= 0} {
    odb::dbObstruction_destroy $obstruction
    incr duplicates
  }
  dict set seen $key 1
}
puts "eco: [llength [obstruction_keys]] routing blockages, $duplicates copies removed"
set_dont_use $::env(DONT_USE_CELLS)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_capacitance -max_slew -max_fanout -violators

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}

# guides wholly inside a blockage of their own layer
proc blocked_guides {guides obstructions} {
  set blocked {}
  foreach guide $guides {
    lassign $guide layer x1 y1 x2 y2
    foreach key $obstructions {
      lassign $key blocked_layer bx1 by1 bx2 by2
      if {$layer eq $blocked_layer && $x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
        lappend blocked $guide
        break
      }
    }
  }
  return $blocked
}

set before [net_pins]
set main_guides {}
foreach net [[ord::get_db_block] getNets] {
  dict set main_guides [$net getName] [net_guides $net]
}

remove_fillers
global_route -start_incremental

# supply pins of cells kept by dont_touch, which global_connect passes over
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "eco: supplies connected on [llength $kept] dont_touch cells"

# a macro clock pin moved up its branch ahead of the registers may sit at the end of a long wire; where its slew is
# over the library's limit, a buffer at the pin drives it
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" ||
        [string first [string map {\\ {}} $pin_name] $violators] < 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set offset [expr {[$inst getOrient] eq "R0" ? -14.0 : 14.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]] \
      -buffer_name eco_clock_$clock_buffers -net_name eco_clock_$clock_buffers
    incr clock_buffers
    puts "eco: clock buffer at $pin_name"
  }
}

# A clock net over the library's fanout limit of 8 has its loads split west to east under buffers of its driver's
# cell, each at its loads' centre. The tree builder left out the middle levels of the fifth round's APB tree, whose
# root then drove 16 buffers, and load repair does not touch clock nets.
set split_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load x y name
      lappend pins [sta::find_pin $name]
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $group]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]] \
      -buffer_name eco_clock_split_$split_buffers -net_name eco_clock_split_$split_buffers
    incr split_buffers
  }
  puts "eco: clock net [$net getName] of [llength $loads] loads split under $groups buffers"
}

# In the partition a clock wire slower than 0.35 ns at the slow corner gets a buffer of its driver's cell halfway
# along, driving that load. On the sixth round's partition a 700 um branch wire took 0.53 ns and its slow edge another
# 0.38 ns in the buffer at its end, which put 30 port registers 0.65 ns after the mean against sign-off's 0.5 ns. The
# top's trunk wires are long by design and balanced as a whole, so the top is left out.
# A wire that crosses a macro gets no repeater: its midpoint lies over the macro, and the legalized buffer stood at the
# macro's edge, where it added a stage and shortened nothing (the eighth round's partition: the latest register clock
# from 2.918 ns to 3.249 ns at slow). The partition's wires across its banks are routed straight instead
# (bbr_band/bank_crossings.tcl, after the reroute below).
report_worst_slack -max
set repeaters 0
set untimed {}
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 10.0]
    lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {$::env(DESIGN_NAME) ne "bbr_band" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$driver_pin eq ""} {
    dict incr untimed [[[$driver getInst] getMaster] getName]
    continue
  }
  set start [get_property $driver_pin arrival_max_rise]
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set load_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set load_pin [sta::find_pin $load_name]
    if {$load_pin eq ""} {
      dict incr untimed [[$inst getMaster] getName]
      continue
    }
    set arrival [get_property $load_pin arrival_max_rise]
    if {$start eq "" || $arrival eq "" || $arrival eq "INF" || $arrival - $start <= 0.35} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set mid_x [expr {($driver_x + $x) / 2}]
    set mid_y [expr {($driver_y + $y) / 2}]
    set over ""
    foreach macro $macro_boxes {
      lassign $macro name bx1 by1 bx2 by2
      if {$mid_x > $bx1 && $mid_x < $bx2 && $mid_y > $by1 && $mid_y < $by2} {
        set over $name
        break
      }
    }
    if {$over ne ""} {
      puts [format "eco: no clock repeater on %s to %s, wire %.3f ns: its midpoint lies over %s" [$net getName] \
        $load_name [expr {$arrival - $start}] $over]
      continue
    }
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [$net getName] -load_pins [list $load_pin] \
      -location [list [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y]] \
      -buffer_name eco_clock_repeater_$repeaters -net_name eco_clock_repeater_$repeaters
    incr repeaters
    puts [format "eco: clock repeater on %s to %s, wire %.3f ns" [$net getName] $load_name [expr {$arrival - $start}]]
  }
}
puts "eco: $repeaters clock repeaters; clock pins without timing, by cell: $untimed"

# the timer counts antenna diodes as fanout and sign-off does not. On the top, where the partition guard puts a diode
# beside every gate that a partition output drives, a net over the limit only through its diodes is kept out of the
# repair: the buffers that split such nets had no wire in this session, and a buf_1 under u_model/wire4475 (six gates,
# six diodes) took 0.7 ns from a model queue path after the reroute.
set diode_nets {}
if {$::env(DESIGN_NAME) eq "bbr_top"} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set fanout_report [sta::redirect_string_end]
  set limits {}
  foreach {line pin limit} [regexp -all -line -inline {^(\S+)\s+(\d+)\s+\d+\s.*\(VIOLATED\)$} $fanout_report] {
    dict set limits $pin $limit
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set gates [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr gates
      }
    }
    if {[dict exists $limits $driver] && $gates <= [dict get $limits $driver]} {
      $net setDoNotTouch 1
      lappend diode_nets $net
    }
  }
  puts "eco: [dict size $limits] fanout violations, [llength $diode_nets] of them through diodes only"
}

# load and hold repair in turn, ending on hold, with the flow's hold margin: a hold buffer can drive past its load
# limit, and the load repair that mends it can speed up a path that had only its hold margin. Load repair works to
# the library's slew limit here, since a net that the repair creates has no parasitics in this session and a buffer
# sized for the flow's slew margin without its wire drove 400 um from a buf_1 (0.84 ns at a bank pin against 0.60 ns).
# A round that leaves its load violations with hold met ends the loop: the next load repair would only repeat the
# last, and on the top it stopped the stage (RSZ-0074, a net's global route reached 1 of its 2 pins after the hold
# buffers). What is left is judged at sign-off.
proc load_violations {diode_nets} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count] - [llength $diode_nets]}]
}
set loads [load_violations $diode_nets]
for {set round 0} {$round < 4} {incr round} {
  set loads_before $loads
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin 0 -verbose
  repair_timing_helper -hold
  set loads [load_violations $diode_nets]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: round %d, %d load violations, worst hold %.3f ns" $round $loads [expr {$hold * 1e9}]]
  if {$hold >= 0.0 && ($loads == 0 || $loads >= $loads_before)} {
    break
  }
}
# setup is repaired by sizing alone, since every other move changes nets whose extraction this session then misreads.
# On the top a buffering move stopped the stage (RSZ-0074, a net's global route reached 1 of its 5 pins after hold
# repair), and pin swaps read +0.06 ns before the reroute and -0.18 ns after it.
if {[sta::worst_slack_cmd max] < 0.0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -verbose
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -max_slew -max_fanout -violators

# in the partition, a buffer that the long-wire repair left in a side column of a bank stack, on a crossing with less
# than 0.1 ns of setup slack, moves beside its driver; its output net is routed straight after the reroute
# (bbr_band/bank_crossings.tcl)
set critical_crossings {}
if {$::env(DESIGN_NAME) eq "bbr_band"} {
  source [file join [file dirname [info script]] bbr_band bank_crossings.tcl]
  set critical_crossings [critical_crossing_buffers RM_IHPSG13_1P_512x64_c2_bm_bist 10.0 0.1]
}

# the new nets' wires, from placement, against the library's limits; this replaces the extracted parasitics, so
# timing is not repaired after it
estimate_parasitics -placement
report_check_types -max_capacitance -max_slew -max_fanout -violators
repair_design -slew_margin 0 -cap_margin 0 -verbose
foreach net $diode_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# nets that the router left with a violation are routed again as well
set marked {}
set drc_report [string map {/results/ /reports/} $::env(ECO_INPUT)]/5_route_drc.rpt
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    dict set marked [string map {\\ {}} $name] 1
  }
  close $report
}
puts "eco: [dict size $marked] nets named in the router's violations"

set after [net_pins]
set touched {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $marked $name] && [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $net
}
puts "eco: [llength $touched] nets to route again"
# The incremental route may leave overflow where the main route filled an edge (on the fifth round's top its 253
# nets stopped the stage with GRT-0116): the overflow is printed, and detailed routing and sign-off's routing check
# judge what remains.
log_cmd global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# the incremental route marks an overflowing net's guides congested even with -allow_congestion, and the detailed
# router then refuses them all (DRT-0352): such guides are written again unmarked. The antenna repair's own reroute
# marks them too (the eighth round's partition stopped on it).
proc unmark_congested_guides {} {
  set unmarked 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides {
      if {[$guide isCongested]} {
        set congested 1
        break
      }
    }
    if {!$congested} {
      continue
    }
    foreach guide $guides {
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
    }
    incr unmarked
  }
  puts "eco: guides of $unmarked congested nets written again unmarked"
}
unmark_congested_guides

# the partition's clock wires across its banks, and the output nets of the buffers moved above, on straight guides of
# their own (bbr_band/bank_crossings.tcl)
if {$::env(DESIGN_NAME) eq "bbr_band"} {
  clock_crossings RM_IHPSG13_1P_512x64_c2_bm_bist 10.0
  straight_nets RM_IHPSG13_1P_512x64_c2_bm_bist 10.0 $critical_crossings
}

# the new guides against the main route's: a guide inside a blockage of its layer means the reroute lost it
set obstructions [obstruction_keys]
set rerouted 0
set blocked 0
set main_blocked 0
foreach net $touched {
  set name [$net getName]
  set guides [net_guides $net]
  set main {}
  if {[dict exists $main_guides $name]} {
    set main [dict get $main_guides $name]
  }
  if {$guides eq $main} {
    continue
  }
  incr rerouted
  incr main_blocked [expr {[llength [blocked_guides $main $obstructions]] > 0}]
  set inside [blocked_guides $guides $obstructions]
  if {[llength $inside] > 0} {
    incr blocked
    puts "eco: $name has [llength $inside] guides inside a blockage, first [lindex $inside 0]"
  }
}
puts "eco: $rerouted nets with new guides, $blocked of them inside a blockage ($main_blocked in the main route)"

# the router is bounded, so that markers it cannot clear are reported by sign-off instead of holding the stage
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 15 -verbose 1

# diodes go in after the reroute, while the fillers are out and the rows have room for them
# up to three rounds, since a diode's own reroute can leave a net over the limit (one net on the eighth round's
# partition after a single round)
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  unmark_congested_guides
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 15 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# extraction again on the repaired routes, in a session of its own as before the repair
set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ECO_EXTRACT_STEM) eco_routed
log_cmd exec [info nameofexecutable] -no_splash -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed_$corner.spef
}
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_capacitance -max_slew -max_fanout -violators
