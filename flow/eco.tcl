# timing and electrical repair on the routed database, with the parasitics of eco_extract.tcl; the nets whose
# pins change or move are routed again and every other wire stays
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# new and changed nets are estimated with the slow corner's sign-off capacitance
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
  }
}
close $rc
set_dont_use $::env(DONT_USE_CELLS)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_capacitance -max_slew -violators

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

remove_fillers
global_route -start_incremental

# supply pins of cells kept by dont_touch, which global_connect passes over
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "eco: supplies connected on [llength $kept] dont_touch cells"

# a macro clock pin moved up its branch ahead of the registers may sit at the end of a long wire; where its slew is
# over the library's limit, a buffer at the pin drives it
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" ||
        [string first [string map {\\ {}} $pin_name] $violators] < 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set offset [expr {[$inst getOrient] eq "R0" ? -14.0 : 14.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]] \
      -buffer_name eco_clock_$clock_buffers -net_name eco_clock_$clock_buffers
    incr clock_buffers
    puts "eco: clock buffer at $pin_name"
  }
}
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.10 -verbose
detailed_placement
check_placement -verbose

# nets that the router left with a violation are routed again as well
set marked {}
set drc_report [string map {/results/ /reports/} $::env(ECO_INPUT)]/5_route_drc.rpt
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    dict set marked [string map {\\ {}} $name] 1
  }
  close $report
}
puts "eco: [dict size $marked] nets named in the router's violations"

set after [net_pins]
set touched 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $marked $name] && [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental

# the router is bounded, so that markers it cannot clear are reported by sign-off instead of holding the stage
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 15 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 15 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
