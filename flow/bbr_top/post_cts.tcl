# after the tree: a buffer at each correlator macro for its four clock pins with its lead, branch sinks moved to
# leaves, the partitions' trunk, the test clock
# tap and delay at the partition inputs, then the shared repair
source [file join [file dirname [info script]] .. clock_lead.tcl]
source [file join [file dirname [info script]] .. macro_clock.tcl]
source [file join [file dirname [info script]] macro_lift.tcl]
source [file join [file dirname [info script]] .. clock_leaves.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

macro_clock_buffers RM_IHPSG13_2P_512x32_c2_bm_bist {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} sg13g2_buf_8 14.0 macro_clock
# moves first, then leaf buffers of their own for the registers that no leaf reaches: insert_buffer after a move by
# odb, with the parasitics not estimated again, stopped the tree step with EST-0104 (inconsistent parasitics state)
sinks_to_leaves 8 200.0 0
estimate_parasitics -placement
sinks_to_leaves 8 200.0 1
estimate_parasitics -placement

# the correlator macros' read data leave 6.56 ns after their clock at the slow corner, which leaves 1.34 ns for wire,
# setup and clock difference: each macro's clock buffer first moves up the tree toward a lead of 0.075 ns, then joins
# the branch of its read-capture registers wherever that branch has room; after the repair below it is set nearest
# the middle of the plan's window of -0.02 to 0.15 ns (flow/bbr_top/macro_lift.tcl)
macro_clock_lead RM_IHPSG13_2P_512x32_c2_bm_bist A_CLK {A_DOUT* B_DOUT*} 0.075
macro_clock_share RM_IHPSG13_2P_512x32_c2_bm_bist A_CLK {A_DOUT* B_DOUT*}

# the routed partition's latency from its views, one corner a session
build_band_trunk $::env(BAND_LATENCY_DIR) sg13g2_buf_16 sg13g2_buf_16 24 {u_apb_regs/* scan_lockup_*}

tap_test_clock u_apb_clock_mux/u_cell/A1 u_apb_regs/*

# the flow's estimates read hold at these pins about 0.3 ns better than sign-off did on the first routed top
pad_band_inputs {pix_in_data* pix_in_valid pix_out_ready mdl_* line_go ofs_* bist_start scan_in*} 0.35 1.0 sg13g2_dlygate4sd3_1 4
source [file join [file dirname [info script]] .. post_cts.tcl]

# each correlator macro's clock buffer on its capture registers' branch or one level up it, in its own cell or a
# smaller one, wherever the lead lies nearest the window's middle: on the tree-step database of commit 7c27cf4 this gave
# leads of 0.069 to 0.097 ns, where the registers' branch gave -0.011 to -0.003 ns
macro_clock_lift RM_IHPSG13_2P_512x32_c2_bm_bist A_CLK {A_DOUT* B_DOUT*} {sg13g2_buf_4 sg13g2_buf_2}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
