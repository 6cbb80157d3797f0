source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] .. grt_setup.tcl]

# the strip's centre, where the line sequencer broadcasts and the correlator gathers, is short of horizontal tracks:
# Metal3 keeps more of its capacity for routing here than in the partition
set_global_routing_layer_adjustment Metal3 0.3

source [file join [file dirname [info script]] antenna_guard.tcl]
