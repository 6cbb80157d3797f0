# the tree's root nets lose their non-default rule: with it, incremental global routing during repair counted an
# edge's usage below zero and stopped (GRT-0229, usage 65535, in the strip's centre where the trunk runs)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] .. grt_setup.tcl]
# the fit already holds the slow corner's sign-off capacitance
source [file join [file dirname [info script]] wire_rc.tcl]

# the strip's centre, where the line sequencer broadcasts and the correlator gathers, is short of horizontal tracks:
# Metal3 keeps more of its capacity for routing here than in the partition
set_global_routing_layer_adjustment Metal3 0.3
# and Metal5, which no pin reaches, keeps more of its own: the eighth round's placement left 88 overflowing Metal5
# and 28 Metal3 edges there (x 1,600 to 1,800 um, y 2,400 to 2,850 um, above u_band1) after 30 iterations at 0.15
set_global_routing_layer_adjustment Metal5 0.08

# The corridors (channels and die margins with the partitions' side margins) and the cell-free band above the
# partitions hold no cells, but they keep the layer adjustments of the rest of the die: with region adjustments of 0.1
# over them, the router's derated resources came out at 207 times the original on Metal2 to Metal5 and every
# corridor's mouth had a vertical capacity of 2 to 4 per routing cell, where 27 overflowing edges stood after 30
# iterations. Without them a corridor keeps about 25 tracks of Metal2 and 61 of Metal4 for at most 53 nets.
set block [ord::get_db_block]

# the repair stage reads the settings above and stops here
if {[info exists ::route_settings_only]} {
  return
}

# corridor wires off Metal2
# The router joins a port buffer's diodes from Metal3, so a port wire that climbs a corridor on Metal2 reaches the
# buffer's gate with no diode below Metal3 (pwdata[24], ratio 689 against 200). Metal2 is blocked in every corridor
# beside a partition, where no cell stands, and the vertical runs take Metal4.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set core [$block getCoreArea]
set edges [list [$core xMin]]
set low 0
set high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bbr_band"} {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
    set low [$box yMin]
    set high [$box yMax]
  }
}
lappend edges [$core xMax]
set edges [lsort -integer $edges]
foreach {left right} $edges {
  odb::dbObstruction_create $block $metal2 $left $low $right $high
}
puts "corridor Metal2 blockages: [expr {[llength $edges] / 2}]"

source [file join [file dirname [info script]] antenna_guard.tcl]

# scan_en (7,213 pins) and the synchronized core reset (4,234 pins) reach this stage unbuffered; their trees are
# built here from placement estimates, so that repair after global routing has only the remainder to do
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement -verbose
