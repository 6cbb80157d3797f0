# sign-off extracts the slow corner with 12% more wire capacitance than nominal, and the paths that miss there are
# wire-heavy, so repair at global routing sees that capacitance and keeps a margin for detailed routing's detours
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
  }
}
close $rc

set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(HOLD_SLACK_MARGIN) 0.1

# the banks' read data outputs allow 64 fF
set ::env(CAP_MARGIN) 20
