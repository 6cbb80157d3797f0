# after the tree: the constraints are read again, so that clocks are propagated and the port budgets count from the
# tree's mean arrival (the flow's own repair in the tree step is skipped for this reason), then setup and hold repair
source [file join [file dirname [info script]] repair_lib.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
if {[strip_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
