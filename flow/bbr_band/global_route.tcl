source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] .. grt_setup.tcl]
source [file join [file dirname [info script]] margins.tcl]
margin_blockages {Metal2 Metal4}
source [file join [file dirname [info script]] bank_blockages.tcl]
bank_blockages RM_IHPSG13_1P_512x64_c2_bm_bist {Metal4}

# TopMetal1 has a track every 2.28 um but a wire beside a via needs 3.21 um (GRT-0088), and the nets that cross the
# banks have only it and Metal5's gaps between the bank straps: its capacity is taken at two thirds
set_global_routing_layer_adjustment TopMetal1 0.35
