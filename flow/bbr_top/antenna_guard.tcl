# the partition's abstract carries no antenna figures, so a net that crosses its edge may break the antenna rule in the
# GDS while the router's check passes: a diode goes beside each partition input and beside each gate that a partition
# output drives
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bbr_band"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set guarded {}
    if {[$iterm isInputSignal]} {
      lappend guarded $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster]} {
          lappend guarded $load
        }
      }
    }
    foreach pin $guarded {
      set box [$pin getBBox]
      set name "partition_antenna_[incr diodes]"
      set cell [odb::dbInst_create $block $diode $name]
      $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
puts "partition antenna diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose
