# the tree's root nets lose their non-default rule: with it, incremental global routing during repair counted an
# edge's usage below zero and stopped (GRT-0229, usage 65535, in the strip's centre where the trunk runs)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] .. grt_setup.tcl]

# the strip's centre, where the line sequencer broadcasts and the correlator gathers, is short of horizontal tracks:
# Metal3 keeps more of its capacity for routing here than in the partition
set_global_routing_layer_adjustment Metal3 0.3

# the channels between the partitions carry the south edge's bus, test and scan nets up to the strip and hold no
# cells, so their lower layers need no room for pin access
set block [ord::get_db_block]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bbr_band"} {
    lappend bands [$inst getBBox]
  }
}
set bands [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $bands]
# The channels run on into the strip's first 20 um, where their nets turn toward the partitions' corner pins; once
# the partitions' margins were obstructed, 31 edges overflowed at those mouths, so the region takes in the mouth and
# Metal5 as well. A region reaching 20 um into the partitions moved the overflow (40 edges) onto them.
foreach west [lrange $bands 0 end-1] east [lrange $bands 1 end] {
  set channel [list [ord::dbu_to_microns [$west xMax]] 0 [ord::dbu_to_microns [$east xMin]] \
    [expr {[ord::dbu_to_microns [$west yMax]] + 20.0}]]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.1
  }
}

source [file join [file dirname [info script]] antenna_guard.tcl]

# scan_en (7,213 pins) and the synchronized core reset (4,234 pins) reach this stage unbuffered; their trees are
# built here from placement estimates, so that repair after global routing has only the remainder to do
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement -verbose
