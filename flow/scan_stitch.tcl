set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [get_ports scan_in*]]
set row_height [ord::microns_to_dbu 3.78]

# scan flops on clk; the TAP and anything else on another clock stays off the chains, with shift tied off
set flops {}
set tie_low [$db findMaster sg13g2_tielo]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $clock}]
  if {"clk" in $clocks} {
    lappend flops $inst
    continue
  }
  set tie [odb::dbInst_create $block $tie_low "scan_off_tie_[llength [$block getInsts]]"]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  # a net never takes its driver's name: a netlist may not use one name for an instance and a net
  set tie_net [odb::dbNet_create $block "[$tie getName]_lo"]
  [$tie findITerm L_LO] connect $tie_net
  [$inst findITerm SCE] connect $tie_net
  [$inst findITerm SCD] connect $tie_net
}

# placement order: the flops of each clock branch together, each branch in a serpentine through bands four rows
# tall, east along one band and west along the next; chains then change branch, and need a lockup latch, rarely
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {$y / (4 * $row_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list [[[$inst findITerm CLK] getNet] getName] $band $along $inst]
}
set order {}
foreach item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend order [lindex $item 3]
}

# a synchronizer's first stage is followed by its own second stage, so that its output still feeds one flop
set ordered {}
set placed [dict create]
foreach inst $order {
  if {[dict exists $placed $inst]} {
    continue
  }
  lappend ordered $inst
  dict set placed $inst 1
  if {[string match *stage1* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops $next] >= 0 && ![dict exists $placed $next]} {
        lappend ordered $next
        dict set placed $next 1
      }
    }
  }
}

# every scan enable from the scan_en port
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $ordered {
  [$inst findITerm SCE] connect $scan_enable
}

# a lockup latch, open while the clock of the flop ahead of it is low, holds that flop's output for the next one
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_high [$db findMaster sg13g2_tiehi]
set latches 0
proc add_lockup {block latch_master tie_high data clock_net near name} {
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block "${name}_hi"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# a partition's segment i runs from scan_in[i] and ends in a lockup latch that drives scan_out[i]. At the top,
# segment i continues from the last partition's scan_out[i] and ends on a top flop that launches scan_out[i].
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bbr_band"} {
    lappend partitions [$inst getName]
  }
}
set last_partition [lindex [lsort -dictionary $partitions] end]

set total [llength $ordered]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # a segment ends neither on a synchronizer's first stage nor, at the top, on a flop that already drives a port
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  while {$last < $total - 1 && ([string match *stage1* [[lindex $ordered $last] getName]] ||
         ($last_partition ne "" && [llength [[[[lindex $ordered $last] findITerm Q] getNet] getBTerms]] > 0))} {
    incr last
  }
  set segment [lrange $ordered $first $last]
  set first [expr {$last + 1}]


  if {$last_partition eq ""} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  } else {
    set previous [[[$block findInst $last_partition] findITerm "scan_out\[$chain\]"] getNet]
  }
  set previous_clock ""
  set previous_flop ""
  foreach inst $segment {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock_net ne $previous_clock} {
      set previous [add_lockup $block $latch_master $tie_high $previous $previous_clock $previous_flop "scan_lockup_[incr latches]"]
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_clock $clock_net
    set previous_flop $inst
  }
  if {$last_partition eq ""} {
    set previous [add_lockup $block $latch_master $tie_high $previous $previous_clock $previous_flop "scan_lockup_[incr latches]"]
  }

  # the RTL ties scan_out low; the port moves from its tie cell to the chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {[llength [$previous getBTerms]] > 0} {
    error "chain $chain ends on [$previous getName], which already drives a port"
  }
  $port disconnect
  $port connect $previous
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
}
puts "scan: $total flops in $chain_count chains, $latches lockup latches"
