# The tree builder sometimes hangs a register on a branch net, one that also drives the next level's buffers. Such a
# register sees the branch's whole wire: in the partition's designed-tree build one bank-0 capture register sat on
# a level-7 branch beside five leaf buffers and had 154 ps of clock slew at the typical corner (limit 150). Each such
# register moves to the nearest leaf buffer on the same branch that is below the fanout limit, so that it gets the
# same stage count and local wire as its neighbours. With own_leaf set, a register with no such leaf within the given
# distance gets a leaf buffer of its own, of the branch's buffer cell, beside it (a JTAG register left on its branch
# at the top had 0.42 ns of clock slew at the slow corner); otherwise it stays on the branch.
proc sinks_to_leaves {fanout_limit max_distance own_leaf} {
  set reach [ord::microns_to_dbu $max_distance]
  set own 0
  set block [ord::get_db_block]
  set moved 0
  set left 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [string match clkbuf_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[string match sg13g2_*df* $master] || [regexp {^sg13g2_dl[hl]r?q} $master]} {
        lappend registers $iterm
      }
    }
    if {[llength $buffers] == 0 || [llength $registers] == 0} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach buffer $buffers {
        set leaf [[$buffer findITerm X] getNet]
        if {$leaf eq "NULL" || [llength [$leaf getITerms]] - 1 >= $fanout_limit} {
          continue
        }
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq "" && !$own_leaf} {
        incr left
        puts "clock leaves: [[$iterm getInst] getName] stays on branch [$net getName], no leaf below $fanout_limit within $max_distance um"
        continue
      }
      if {$best eq ""} {
        set master [[lindex $buffers 0] getMaster]
        set name [[$iterm getInst] getName]
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell [$master getName] -net [$net getName] -load_pins [list $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_leaf_$own -net_name clock_leaf_net_$own
        puts "clock leaves: $name gets a leaf buffer of its own on branch [$net getName]"
        incr own
        incr left
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "clock leaves: %s from %s to %s (%.1f um)" [[$iterm getInst] getName] [$net getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
      incr moved
    }
  }
  puts "clock leaves: $moved registers moved from branch nets to leaves, $own given leaf buffers of their own, [expr {$left - $own}] left on branches"
  return $moved
}
