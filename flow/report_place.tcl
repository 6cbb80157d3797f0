source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3

# areas as the floorplan counts them: cells without fill or taps, macros apart
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
set buffers 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells %d (buffers and inverters %d, registers %d)" $cells $buffers $flops]
puts [format "cell area %.0f um2, macro area %.0f um2, core area %.0f um2" $cell_area $macro_area $core_area]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
