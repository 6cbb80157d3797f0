# Straight clock wires across the bank stacks, in the partition's repair stage.
#
# The tree step builds the branches from the middle of the registers, in the centre band, so the branches that feed
# the north band start south of banks 1 and 0. Over a bank only TopMetal1 runs upright (the banks obstruct Metal2 and
# Metal4), and the global router, which has no preference for clock nets, sent most of these wires round the stack
# through the side columns beside it. In the eighth round's partition clknet_5_29_0_clk_regs took 2.7 mm of guides on
# Metal2 to Metal5 for two loads 0.9 mm away: 0.44 pF and 0.76 ns of stage delay at slow, which put 38 port
# registers up to 0.587 ns after the registers' mean clock against sign-off's 0.5 ns.
#
# A clock net whose driver stands south of a stack, within its width, and whose loads all stand north of it is routed
# again on guides of its own: Metal5 from the driver to one free TopMetal1 column, the column across the stack, and
# Metal5 from the column to each load, with a via stack at each pin (guides for vias name the upper layer, as the
# global router's do). The column is the one nearest the median of the
# pins' x that no supply strap touches and that the fewest other nets' TopMetal1 guides use over the stack. A net whose
# guides already span no more than 1.3 times the pins' half perimeter is left alone, so a second pass keeps the
# first's wires.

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

proc clock_crossings {master halo} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stacks [crossing_stacks $master $halo]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set gx [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set gy [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set ox [lindex $xs 0]
  set oy [lindex $ys 0]
  set straps [strap_ranges TopMetal1]
  set clearance [ord::microns_to_dbu 3.0]
  set die [$block getDieArea]
  set columns [expr {([$die xMax] - $ox) / $gx}]
  set layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "clock_crossings: no layer $name"
    }
    dict set layers $name $layer
  }
  set rerouted {}
  foreach stack $stacks {
    lassign $stack ylo xlo xhi yhi
    # other nets' TopMetal1 guides over the stack, by column
    set use {}
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "TopMetal1"} {
          continue
        }
        set box [$guide getBox]
        if {[$box yMax] <= $ylo || [$box yMin] >= $yhi} {
          continue
        }
        for {set c [expr {([$box xMin] - $ox) / $gx}]} {$c * $gx + $ox < [$box xMax]} {incr c} {
          dict incr use $c
        }
      }
    }
    foreach net [$block getNets] {
      if {![string match clknet_* [$net getName]] || [$net isSpecial]} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] == 0} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      if {$dy >= $ylo || $dx < $xlo || $dx > $xhi} {
        continue
      }
      set north 1
      set pins [list [list $dx $dy]]
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found lx ly
        if {$ly <= $yhi} {
          set north 0
          break
        }
        lappend pins [list $lx $ly]
      }
      if {!$north} {
        continue
      }
      # guides now against the pins' half perimeter
      set px [lsort -integer [lmap p $pins {lindex $p 0}]]
      set py [lsort -integer [lmap p $pins {lindex $p 1}]]
      set hpwl [expr {[lindex $px end] - [lindex $px 0] + [lindex $py end] - [lindex $py 0]}]
      set span 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr span [expr {max([$box dx], [$box dy]) - min($gx, $gy)}]
      }
      if {$span <= 1.3 * $hpwl} {
        puts [format "clock_crossings: %s kept, guides %.0f um against %.0f um" [$net getName] \
          [ord::dbu_to_microns $span] [ord::dbu_to_microns $hpwl]]
        continue
      }
      # the free column nearest the median x with the least use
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
        set cost [expr {([dict exists $use $c] ? [dict get $use $c] : 0) * 4 + abs($c - $target)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $c
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        puts "clock_crossings: [$net getName] has no free TopMetal1 column near x [ord::dbu_to_microns $median] um"
        continue
      }
      dict incr use $best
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
      puts [format "clock_crossings: %s on TopMetal1 at x %.1f um, guides %.0f um against %.0f um before" \
        [$net getName] [ord::dbu_to_microns $cx1] [ord::dbu_to_microns [expr {$top_row - $bottom_row}]] \
        [ord::dbu_to_microns $span]]
      lappend rerouted $net
    }
  }
  puts "clock_crossings: [llength $rerouted] clock nets given straight guides across the banks"
  return $rerouted
}
