source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] .. grt_setup.tcl]
source [file join [file dirname [info script]] margins.tcl]
margin_blockages {Metal2 Metal4}
source [file join [file dirname [info script]] bank_blockages.tcl]
bank_blockages RM_IHPSG13_1P_512x64_c2_bm_bist {Metal4}

source [file join [file dirname [info script]] grt_layers.tcl]
