# after the tree: one buffer at each bank drives both of its clock pins, then the shared repair; the buffer sits
# beyond the bank's 10 um halo
source [file join [file dirname [info script]] .. clock_lead.tcl]
source [file join [file dirname [info script]] .. macro_clock.tcl]
source [file join [file dirname [info script]] .. clock_leaves.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
macro_clock_buffers RM_IHPSG13_1P_512x64_c2_bm_bist {A_CLK A_BIST_CLK} sg13g2_buf_4 14.0 bank_clock
sinks_to_leaves 8 200.0 0
estimate_parasitics -placement
source [file join [file dirname [info script]] .. post_cts.tcl]
