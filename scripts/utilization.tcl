proc fail {message} {
  puts "UTILIZATION FAIL: $message"
  exit 1
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set database $root/build/flow/bbr_band/results/ihp-sg13g2/bbr_band/eco/6_final.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
if {![file readable $database]} {
  fail "missing file $database"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "bbr_band"} {
  fail "$database holds [$block getName], not the partition bbr_band"
}

# areas by master: fill and decap cells are spacers in the kit's LEF, the kit has no tap cell, and antenna
# diodes are antenna cells
set left_out {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macros {}
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macros [$master getName]
  } elseif {[$master getType] in $left_out} {
    dict update skipped [$master getName] entry {
      if {![info exists entry]} {
        set entry {0 0.0}
      }
      set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "database: $database"
foreach name [lsort [dict keys $skipped]] {
  lassign [dict get $skipped $name] number area
  puts [format "left out: %-20s %7d cells %12.0f um2" $name $number $area]
}
puts [format "standard cells: %d cells, %.0f um2" $cell_count $cell_area]
dict for {name number} $macros {
  puts [format "macros: %d x %s" $number $name]
}
puts [format "macro area: %.0f um2" $macro_area]
puts [format "core: %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "utilization: %.2f%%" $utilization]

# the plan sizes the partition for 54%; the check allows 1 point either side
if {$utilization < 53.0 || $utilization > 55.0} {
  fail [format "%.2f%% is outside 54%% +/- 1 point" $utilization]
}
puts "UTILIZATION PASS"
