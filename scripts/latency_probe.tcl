# Mean register clock arrival of a partition database at one corner, with and without the flow's driving cell on
# the clock port: the difference between the partition's tree-step timing view (written without set_driving_cell)
# and the flow's own tree-step report (which keeps it). Usage:
#   CORNER=slow|fast ODB=... SDC=... openroad -no_splash -exit scripts/latency_probe.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $::env(CORNER) {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  }
  default {
    error "latency_probe: CORNER must be slow or fast"
  }
}
read_db $::env(ODB)
source $platform/setRC.tcl

proc mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "latency_probe: no register clock pin with an arrival"
  }
  return [expr {$total / $count}]
}

# the view's constraints first, since read_sdc adds to what is loaded
set here [file dirname [file normalize [info script]]]
foreach variant {view flow} {
  set input [open $::env(SDC)]
  set output [open /tmp/latency_probe_$variant.sdc w]
  foreach line [split [read $input] "\n"] {
    if {$variant eq "view" && [string match set_driving_cell* $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  read_sdc /tmp/latency_probe_$variant.sdc
  source [file join $here .. flow bbr_band clock_layers.tcl]
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  puts [format "latency probe %s %s: mean register clock arrival %.4f ns" $::env(CORNER) $variant [mean_arrival]]
}
