# Straight wires across the bank stacks, in the partition's repair stage.
#
# The tree step builds the branches from the middle of the registers, in the centre band, so the branches that feed
# the north band start south of banks 1 and 0. Over a bank only TopMetal1 runs upright (the banks obstruct Metal2 and
# Metal4), and the global router, which has no preference for clock nets, sent most of these wires round the stack
# through the side columns beside it. In the eighth round's partition clknet_5_29_0_clk_regs took 2.7 mm of guides on
# Metal2 to Metal5 for two loads 0.9 mm away: 0.44 pF and 0.76 ns of stage delay at slow, which put 38 port
# registers up to 0.587 ns after the registers' mean clock against sign-off's 0.5 ns.
#
# clock_crossings: a clock net whose driver stands south of a stack, within its width, and whose loads all stand
# north of it is routed again on guides of its own. A net whose guides already span no more than 1.3 times the pins'
# half perimeter is left alone, so a later pass keeps the first's wires.
#
# critical_crossing_buffers and straight_nets: the long-wire repair of the placement stage buffers a data wire across
# a stack, and the buffer, which cannot stand over a bank, is legalized into a side column, so the wire runs round the
# stack. Where such a buffer lies on a path with less than the given setup slack, it moves beside its driver before
# the reroute, and its output net then gets straight guides. The ninth round's partition had -0.05 ns at
# g_bank[0].u_port/men after its second pass, through g_bank[0].u_port/wire9136 in the west column (1.6 mm of guides
# for a driver and a load 0.5 mm apart), once its clock crossed straight.
#
# The guides: Metal5 from each pin to one free TopMetal1 column, the column across the stack, with a via stack at each
# pin (guides for vias name the upper layer, as the global router's do). The column is the one nearest the median of
# the pins' x that no supply strap touches and that the fewest other nets' TopMetal1 guides use over the stack.

proc crossing_stacks {master halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "clock_crossings: no instance of $master"
  }
  set gap [ord::microns_to_dbu [expr {2 * $halo}]]
  set stacks {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box ylo xlo xhi yhi
    if {[llength $stacks] > 0 && $ylo - [lindex $stacks end 3] < $gap} {
      lassign [lindex $stacks end] sylo sxlo sxhi syhi
      lset stacks end [list $sylo [expr {min($sxlo, $xlo)}] [expr {max($sxhi, $xhi)}] [expr {max($syhi, $yhi)}]]
    } else {
      lappend stacks [list $ylo $xlo $xhi $yhi]
    }
  }
  return $stacks
}

# x ranges of the supply straps on a layer
proc strap_ranges {layer_name} {
  set ranges {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend ranges [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $ranges
}

# gcell grid, layers, straps and per-stack column use, shared by the guide builder
proc crossing_context {master halo} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set context [dict create stacks [crossing_stacks $master $halo] straps [strap_ranges TopMetal1] \
    gx [expr {[lindex $xs 1] - [lindex $xs 0]}] gy [expr {[lindex $ys 1] - [lindex $ys 0]}] \
    ox [lindex $xs 0] oy [lindex $ys 0]]
  dict set context columns [expr {([[$block getDieArea] xMax] - [dict get $context ox]) / [dict get $context gx]}]
  set layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "bank_crossings: no layer $name"
    }
    dict set layers $name $layer
  }
  dict set context layers $layers
  # other nets' TopMetal1 guides over each stack, by column
  set use {}
  set index 0
  foreach stack [dict get $context stacks] {
    lassign $stack ylo xlo xhi yhi
    set counts {}
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "TopMetal1"} {
          continue
        }
        set box [$guide getBox]
        if {[$box yMax] <= $ylo || [$box yMin] >= $yhi} {
          continue
        }
        set gx [dict get $context gx]
        set ox [dict get $context ox]
        for {set c [expr {([$box xMin] - $ox) / $gx}]} {$c * $gx + $ox < [$box xMax]} {incr c} {
          dict incr counts $c
        }
      }
    }
    dict set use $index $counts
    incr index
  }
  dict set context use $use
  return $context
}

# the stack that a net crosses: its driver on one side, every load on the other, the driver within the stack's width
# for a clock net; returns the stack's index or -1
proc crossed_stack {context net any_x} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    return -1
  }
  lassign [$driver getAvgXY] found dx dy
  set index 0
  foreach stack [dict get $context stacks] {
    lassign $stack ylo xlo xhi yhi
    if {($any_x || ($dx >= $xlo && $dx <= $xhi)) && ($dy < $ylo || $dy > $yhi)} {
      set across 1
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found lx ly
        if {($dy < $ylo && $ly <= $yhi) || ($dy > $yhi && $ly >= $ylo)} {
          set across 0
          break
        }
      }
      if {$across} {
        return $index
      }
    }
    incr index
  }
  return -1
}

# straight guides for a net across stack number index; returns 1 when the net got them
proc straight_guides {context_name net index} {
  upvar $context_name context
  foreach key {straps gx gy ox oy columns layers} {
    set $key [dict get $context $key]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y]
    }
  }
  set px [lsort -integer [lmap p $pins {lindex $p 0}]]
  set py [lsort -integer [lmap p $pins {lindex $p 1}]]
  set hpwl [expr {[lindex $px end] - [lindex $px 0] + [lindex $py end] - [lindex $py 0]}]
  set span 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr span [expr {max([$box dx], [$box dy]) - min($gx, $gy)}]
  }
  if {$span <= 1.3 * $hpwl} {
    puts [format "bank_crossings: %s kept, guides %.0f um against %.0f um" [$net getName] \
      [ord::dbu_to_microns $span] [ord::dbu_to_microns $hpwl]]
    return 0
  }
  # the free column nearest the median x with the least use
  set counts [dict get $context use $index]
  set clearance [ord::microns_to_dbu 3.0]
  set median [lindex $px [expr {[llength $px] / 2}]]
  set target [expr {($median - $ox) / $gx}]
  set best ""
  for {set c [expr {max(0, $target - 12)}]} {$c <= min($columns - 1, $target + 12)} {incr c} {
    set cx1 [expr {$ox + $c * $gx}]
    set cx2 [expr {$cx1 + $gx}]
    set clear 1
    foreach range $straps {
      lassign $range sx1 sx2
      if {$cx1 < $sx2 + $clearance && $cx2 > $sx1 - $clearance} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set cost [expr {([dict exists $counts $c] ? [dict get $counts $c] : 0) * 4 + abs($c - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $c
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts "bank_crossings: [$net getName] has no free TopMetal1 column near x [ord::dbu_to_microns $median] um"
    return 0
  }
  dict incr counts $best
  dict set context use $index $counts
  set cx1 [expr {$ox + $best * $gx}]
  set cx2 [expr {$cx1 + $gx}]
  set boxes {}
  set top_row 0
  set bottom_row ""
  foreach pin $pins {
    lassign $pin x y
    set x1 [expr {$ox + (($x - $ox) / $gx) * $gx}]
    set y1 [expr {$oy + (($y - $oy) / $gy) * $gy}]
    set x2 [expr {$x1 + $gx}]
    set y2 [expr {$y1 + $gy}]
    foreach {name via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5} {
      lappend boxes [list $name $via $x1 $y1 $x2 $y2]
    }
    lappend boxes [list Metal5 Metal5 [expr {min($x1, $cx1)}] $y1 [expr {max($x2, $cx2)}] $y2]
    lappend boxes [list Metal5 TopMetal1 $cx1 $y1 $cx2 $y2]
    set top_row [expr {max($top_row, $y2)}]
    set bottom_row [expr {$bottom_row eq "" ? $y1 : min($bottom_row, $y1)}]
  }
  lappend boxes [list TopMetal1 TopMetal1 $cx1 $bottom_row $cx2 $top_row]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach box $boxes {
    lassign $box name via x1 y1 x2 y2
    odb::dbGuide_create $net [dict get $layers $name] [dict get $layers $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
  puts [format "bank_crossings: %s on TopMetal1 at x %.1f um, guides %.0f um against %.0f um before" \
    [$net getName] [ord::dbu_to_microns $cx1] [ord::dbu_to_microns [expr {$top_row - $bottom_row}]] \
    [ord::dbu_to_microns $span]]
  return 1
}

proc clock_crossings {master halo} {
  set context [crossing_context $master $halo]
  set rerouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_* [$net getName]] || [$net isSpecial]} {
      continue
    }
    set index [crossed_stack $context $net 0]
    if {$index < 0} {
      continue
    }
    set stack [lindex [dict get $context stacks] $index]
    # clock nets only from the south, where the tree's branches start
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found dx dy
      }
    }
    if {$dy > [lindex $stack 3]} {
      continue
    }
    if {[straight_guides context $net $index]} {
      lappend rerouted $net
    }
  }
  puts "bank_crossings: [llength $rerouted] clock nets given straight guides across the banks"
  return $rerouted
}

# before the reroute: a buffer in a side column, beside a stack, whose input comes from one side and whose loads all
# stand on the other, with less than slack_limit ns of setup slack at its output, moves beside its driver; returns
# the names of the buffers' output nets
proc critical_crossing_buffers {master halo slack_limit} {
  set block [ord::get_db_block]
  set context [crossing_context $master $halo]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y
    set beside 0
    foreach stack [dict get $context stacks] {
      lassign $stack ylo xlo xhi yhi
      if {$y >= $ylo && $y <= $yhi && ($x < $xlo || $x > $xhi)} {
        set beside 1
      }
    }
    if {!$beside} {
      continue
    }
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
        set out_pin "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$in eq "" || $in eq "NULL" || $out eq "" || $out eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$in getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    # the driver on one side of a stack and every load of the buffer on the other
    lassign [$driver getAvgXY] found dx dy
    set across 0
    foreach stack [dict get $context stacks] {
      lassign $stack ylo xlo xhi yhi
      if {$dy >= $ylo && $dy <= $yhi} {
        continue
      }
      set all 1
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found lx ly
          if {($dy < $ylo && $ly <= $yhi) || ($dy > $yhi && $ly >= $ylo)} {
            set all 0
          }
        }
      }
      if {$all} {
        set across 1
      }
    }
    if {!$across} {
      continue
    }
    set pin [sta::find_pin $out_pin]
    if {$pin eq ""} {
      error "bank_crossings: no timing pin $out_pin"
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $slack_limit} {
      continue
    }
    $inst setLocation [expr {$dx - [[$inst getMaster] getWidth] / 2}] $dy
    $inst setPlacementStatus PLACED
    puts [format "bank_crossings: %s moved beside its driver %s, setup slack %.3f ns" [$inst getName] \
      [[$driver getInst] getName] $slack]
    lappend nets [$out getName]
  }
  puts "bank_crossings: [llength $nets] buffers on critical bank crossings moved beside their drivers"
  return $nets
}

# after the reroute: straight guides for the named nets where they still cross a stack
proc straight_nets {master halo names} {
  set block [ord::get_db_block]
  set context [crossing_context $master $halo]
  set rerouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "bank_crossings: no net $name"
    }
    set index [crossed_stack $context $net 1]
    if {$index < 0} {
      puts "bank_crossings: $name no longer crosses a bank stack"
      continue
    }
    incr rerouted [straight_guides context $net $index]
  }
  puts "bank_crossings: $rerouted critical nets given straight guides across the banks"
}
