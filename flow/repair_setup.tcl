# setup repair right after placement, so that the clock tree starts from timing within reach; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
