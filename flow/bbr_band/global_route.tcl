source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] .. grt_setup.tcl]
