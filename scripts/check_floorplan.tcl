source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# instances by master
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# routing layers and supply pins: the specification's top layer, and supply pins on it
set top_layer [expr {$level eq "bbr_band" ? "TopMetal1" : "TopMetal2"}]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "routing stops at $::env(MAX_ROUTING_LAYER), the specification's top layer is $top_layer"
}
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_routing} {
        fail "pin [$bterm getName] lies on [$layer getName], above $top_layer"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $top_layer} {
        fail "supply pin [$bterm getName] lies on [$layer getName], not on $top_layer"
      }
    }
  }
}

# pin sides
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc expected_side {level name} {
  if {$level eq "bbr_band"} {
    return north
  }
  switch -glob $name {
    pix_in* { return west }
    pix_out* { return east }
    clk - rst_n { return north }
    default { return south }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm $die]
  set expected [expected_side $level [$bterm getName]]
  if {$side ne $expected} {
    fail "pin [$bterm getName] is on the $side side, the floorplan puts it on the $expected side"
  }
}

# keep-outs: a placement blockage around every macro but the partitions, at least 5 um at the sides and 10 um at the pin edge
proc covered {box blockages margin_x margin_y} {
  foreach blockage $blockages {
    set keepout [$blockage getBBox]
    if {[$keepout xMin] <= [$box xMin] - $margin_x && [$keepout xMax] >= [$box xMax] + $margin_x &&
        [$keepout yMin] <= [$box yMin] - $margin_y && [$keepout yMax] >= [$box yMax] + $margin_y} {
      return 1
    }
  }
  return 0
}

set side_keepout [ord::microns_to_dbu 5.0]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "bbr_band"} {
    continue
  }
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  if {![covered $box [$block getBlockages] $side_keepout $side_keepout]} {
    fail "macro [$inst getName] has no keep-out of 5 um around it"
  }
  set found 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout xMin] <= [$box xMin] && [$keepout xMax] >= [$box xMax] &&
        [$keepout yMin] <= $pin_edge - [ord::microns_to_dbu 10.0] && [$keepout yMax] >= $pin_edge + [ord::microns_to_dbu 10.0]} {
      set found 1
    }
  }
  if {!$found} {
    fail "macro [$inst getName] has no keep-out of 10 um at its pin edge"
  }
}

# macro placement and orientation by the floorplan
if {$level eq "bbr_band"} {
  set banks [lsort -dictionary [lmap inst $macros {$inst getName}]]
  if {[llength $banks] != 4} {
    fail "[llength $banks] bank macros, the floorplan has four"
  }
  set expected_orient {MX R0 MX R0}
  set previous_bottom [$die yMax]
  foreach name $banks orient $expected_orient {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orient} {
      fail "bank $name is placed [$inst getOrient], the floorplan has $orient so that its pins face their logic band"
    }
    set box [$inst getBBox]
    if {[$box yMax] > $previous_bottom} {
      fail "bank $name is not below the bank before it"
    }
    set previous_bottom [$box yMin]
  }
} else {
  set bands {}
  set spectra {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "bbr_band"} {
      lappend bands $inst
    } else {
      lappend spectra $inst
    }
  }
  set bands [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $bands]
  if {[llength $bands] != 4 || [llength $spectra] != 4} {
    fail "[llength $bands] partitions and [llength $spectra] correlator macros, the floorplan has four of each"
  }
  set previous ""
  foreach inst $bands {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "partition [$inst getName] is placed [$inst getOrient], not R0"
    }
    if {![near [microns [$box yMin]] 40.0 1.0]} {
      fail "partition [$inst getName] stands [microns [$box yMin]] um from the south edge, not 40 um"
    }
    if {$previous eq "" && ![near [microns [$box xMin]] 40.0 1.0]} {
      fail "partition [$inst getName] stands [microns [$box xMin]] um from the west edge, not 40 um"
    }
    if {$previous ne "" && ![near [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]] 25.0 0.5]} {
      fail "the channel west of [$inst getName] is not 25 um wide"
    }
    set previous $inst
  }
  if {![near [microns [expr {[$die xMax] - [[$previous getBBox] xMax]}]] 40.0 1.0]} {
    fail "the east margin is not 40 um"
  }
  set strip_bottom [[$previous getBBox] yMax]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set west 0
  foreach inst $spectra {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "correlator macro [$inst getName] is placed [$inst getOrient], not R0 with its pins facing south"
    }
    if {[$box yMin] < ($strip_bottom + [$core yMax]) / 2} {
      fail "correlator macro [$inst getName] is not along the north of the strip"
    }
    if {[$box xMax] < $centre} {
      incr west
    }
  }
  if {$west != 2} {
    fail "$west correlator macros lie west of the centre, the floorplan has two on each side"
  }
  foreach name {pix_in0_data[0] pix_out3_valid} {
    if {[[[$block findBTerm $name] getBBox] yMin] < $strip_bottom} {
      fail "pin $name lies below the strip"
    }
  }
  foreach name {clk rst_n} {
    set box [[$block findBTerm $name] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > [ord::microns_to_dbu 100.0]} {
      fail "pin $name is not at the centre of the north edge"
    }
  }
}

# utilization: cells and macros over the partition's core, 54% by the specification on the routed partition, which
# scripts/utilization.tcl holds within a point. The outline is derived from the routed cell area, and repair, the
# tree and hold buffers add about 17% to the cell area after global placement (736,801 to 859,868 um2 on the
# derived outline), so global placement reads about 49.4%.
if {$level eq "bbr_band"} {
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
  if {$utilization < 47.0 || $utilization > 52.0} {
    fail [format "utilization is %.1f%% after global placement, where the outline sized for 54%% routed gives 47%% to 52%%" $utilization]
  }
}

# scan chains: each segment from scan_in[i], or at the top from the last partition's scan_out[i], to scan_out[i]; a
# lockup latch ends each partition segment and a flop each top segment; lengths within 3% of the mean
# the loads of a net, looking through buffers and inverters that placement and repair insert
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc trace_chain {net} {
  set flops 0
  set last ""
  set ends {}
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    set ends {}
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load]} {
        lappend ends [$load getName]
        continue
      }
      set pin [[$load getMTerm] getName]
      set master [[[$load getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[[$next getMaster] getName] ne "sg13g2_dllrq_1"} {
      incr flops
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  return [list $flops $last $ends]
}

set partitions [lsort -dictionary [lmap inst $macros {expr {[[$inst getMaster] getName] eq "bbr_band" ? [$inst getName] : [continue]}}]]
set chains [llength [get_ports scan_in*]]
if {$chains != 20} {
  fail "$chains scan chains, the tester has 20 channels"
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$level eq "bbr_band"} {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  } else {
    set start [[[$block findInst [lindex $partitions end]] findITerm "scan_out\[$chain\]"] getNet]
  }
  lassign [trace_chain $start] flops last ends
  lappend lengths $flops
  if {"scan_out\[$chain\]" ni $ends} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  } elseif {$level eq "bbr_band" && [[$last getMaster] getName] ne "sg13g2_dllrq_1"} {
    fail "scan segment $chain does not end in a lockup latch"
  } elseif {$level ne "bbr_band" && [[$last getMaster] getName] eq "sg13g2_dllrq_1"} {
    fail "scan chain $chain ends in a latch, not in a flop that launches scan_out on the rising edge"
  }
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan segments of $level: %.1f flops on average, longest %d" $mean $longest]
if {$mean == 0 || $longest > 1.03 * $mean} {
  fail "the longest scan segment has $longest flops, more than 3% over the mean of [format %.1f $mean]"
}

if {$failures > 0} {
  error "$failures floorplan checks failed on $level"
}
puts "floorplan checks passed on $level"
