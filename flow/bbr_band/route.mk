# the partition from the clock tree to GDS; kept apart from config.mk so that these settings rebuild only the
# stages that read them

# clock tree: the library's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 200
# macro sinks are clustered by bank or macro: with the default diameter of 1,569 um one leaf spanned three banks,
# and its wire put the bank clock pins 1.2 ns after their capture registers at sign-off. CTS_ARGS replaces the
# settings above, so they are repeated as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 -sink_clustering_size 8 \
	-sink_clustering_max_diameter 50 -macro_clustering_size 4 -macro_clustering_max_diameter 50
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/bbr_band/clock_layers.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/bbr_band/post_cts.tcl
# hold margin at both corners: 0.05 ns left the bank inputs short at the fast corner once routed
export HOLD_SLACK_MARGIN = 0.10
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# routing: the layer adjustments are in layers.tcl; repair at global routing works to the slow corner's sign-off
# capacitance; antennas are repaired at global routing only
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/bbr_band/global_route.tcl
# bank input hold to sign-off's margin and a second design repair after the hold buffers (post_grt.tcl)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/bbr_band/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# antennas are repaired once more after global routing with a 60% margin on the ratio (post_grt.tcl), and not after
# detailed routing: the antenna repair's incremental routing there put its nets' crossings of banks 0 and 1 onto the
# same TopMetal1 tracks, and the detailed router stalled at 311 markers where its first pass had ended with none
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# the bank macros' layouts join the GDS
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds
