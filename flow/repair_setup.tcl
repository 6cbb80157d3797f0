# setup repair right after placement, so that the clock tree starts from timing within reach; hold waits for the tree
source [file join [file dirname [info script]] repair_lib.tcl]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# strip rebuffer chains and repair again without new buffers
if {[strip_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -repair_tns 100 -verbose
}

detailed_placement
optimize_mirroring
check_placement -verbose
