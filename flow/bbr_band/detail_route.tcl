# the antenna repair reroutes its nets globally in this session, which starts without the global route's settings:
# with the stock capacity of TopMetal1 its guides crossed the banks where the detailed router could not follow
# (311 markers over banks 0 and 1 after 58 diodes, where the first detailed route had ended with none)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] grt_layers.tcl]
