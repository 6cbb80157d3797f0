# each partition's registers sit at its clk pin's arrival plus the partition's own mean latency, which the
# partition's view step writes per corner. A partition that would lag the top's registers moves up its branch of
# the tree. One that would lead them gets a buffer at its clk pin, which drives the pin's 0.14 pF, and delay cells
# ahead of that buffer until its registers are level with the top's.
set views [file dirname [lindex $::env(ADDITIONAL_LEFS) end]]
set latency_file [file join $views bbr_band_slow.latency]
if {![file exists $latency_file]} {
  error "no partition clock latency at $latency_file"
}
set handle [open $latency_file]
set band_latency [lindex [read $handle] 0]
close $handle
set balance_buffer sg13g2_buf_8
set balance_delay sg13g2_dlygate4sd1_1
set balance_limit 12

proc band_difference {inst latency} {
  return [expr {[clock_arrival "[$inst getName]/clk"] + $latency - [register_clock_mean]}]
}

clock_lead bbr_band clk $band_latency

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bbr_band"} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set added 0
  set difference [band_difference $inst $band_latency]
  if {$difference < -0.05} {
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 12.0}]]
    insert_buffer -buffer_cell $balance_buffer -net [[$pin getNet] getName] -load_pins [list $name/clk] \
      -location $location -buffer_name clock_balance_${name}_drive -net_name clock_balance_${name}_drive
    estimate_parasitics -placement
    set difference [band_difference $inst $band_latency]
  }
  while {$difference < -0.05 && $added < $balance_limit} {
    set drive [[[$pin getNet] getFirstOutput] getInst]
    set drive_input [$drive findITerm A]
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 16.0 + 4.0 * $added}]]
    insert_buffer -buffer_cell $balance_delay -net [[$drive_input getNet] getName] \
      -load_pins [list [$drive getName]/A] -location $location \
      -buffer_name clock_balance_${name}_$added -net_name clock_balance_${name}_$added
    estimate_parasitics -placement
    set last $difference
    set difference [band_difference $inst $band_latency]
    if {$difference > 0.0 && $difference > -$last} {
      remove_buffers [[[[$drive_input getNet] getFirstOutput] getInst] getName]
      estimate_parasitics -placement
      set difference [band_difference $inst $band_latency]
      break
    }
    incr added
  }
  puts [format "%s: %d delay cells, partition registers %.3f ns from the top's mean" $name $added $difference]
}
