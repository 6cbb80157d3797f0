# the correlator macros' read data feed registers straight from the pins, so the macros are clocked 0.3 ns ahead
# of the registers before the shared repair
source [file join [file dirname [info script]] .. clock_lead.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
clock_lead RM_IHPSG13_2P_512x32_c2_bm_bist {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} 0.30
source [file join [file dirname [info script]] .. post_cts.tcl]
