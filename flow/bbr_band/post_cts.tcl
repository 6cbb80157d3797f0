# the bank data input hold time is about 1 ns at the slow corner and the read data leave 6.4 ns after the bank
# clock, so the banks are clocked 0.4 ns ahead of the registers before the shared repair
source [file join [file dirname [info script]] .. clock_lead.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
clock_lead RM_IHPSG13_1P_512x64_c2_bm_bist {A_CLK A_BIST_CLK} 0.40
source [file join [file dirname [info script]] .. post_cts.tcl]
