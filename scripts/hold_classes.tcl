# usage, from the repository's root, with BUILD (default build) and MARGINS in ns per class in the environment:
#   MARGINS="bank_inputs 0.10 partition_inputs 0.10 port_registers 0.10" openroad -no_splash -exit scripts/hold_classes.tcl
set level bbr_band
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set margins [expr {[info exists ::env(MARGINS)] ? $::env(MARGINS) : "bank_inputs 0.10 partition_inputs 0.10 port_registers 0.10"}]
set classes {bank_inputs partition_inputs port_registers}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set bank RM_IHPSG13_1P_512x64_c2_bm_bist
set results $build/flow/$level/results/ihp-sg13g2/$level/eco
set parasitics $build/signoff/$level/parasitics

proc fail {message} {
  puts "FAIL hold_classes: $message"
  exit 1
}

foreach class $classes {
  if {![dict exists $margins $class] || ![string is double -strict [dict get $margins $class]]} {
    fail "MARGINS gives no margin in ns for $class"
  }
}
foreach file [list $results/6_final.odb $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef \
    constraints/$level.sdc flow/$level/wire_rc.tcl] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# libraries as the flow reads them
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/${bank}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/${bank}_fast_1p32V_m55C.lib
read_db $results/6_final.odb
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# path classes
set bank_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $bank"] -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {[string match A_* $name] && ![string match *CLK $name]} {
    lappend bank_pins $pin
  }
}
set inputs [all_inputs -no_clocks]
set register_data [all_registers -data_pins]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}
set port_registers {}
# The port registers are those of the functional ports. Scan enable, test mode and reset reach every register,
# and the scan ports end at the chains' first flops and lockup latches.
set data_inputs [get_ports -quiet $inputs -filter "name !~ scan_* && name != test_mode && name != rst_n"]
set data_outputs [get_ports -quiet [all_outputs] -filter "name !~ scan_*"]
foreach cell [concat [get_cells -quiet -of_objects [get_fanout -from $data_inputs -endpoints_only -flat]] \
    [get_cells -quiet -of_objects [get_fanin -to $data_outputs -startpoints_only -flat]]] {
  if {[dict exists $registers [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
set port_registers [dict values $port_registers]
set port_data [get_pins -quiet -of_objects $port_registers -filter "direction == input"]
if {[llength $bank_pins] == 0 || [llength $inputs] == 0 || [llength $port_data] == 0} {
  fail "a class is empty: [llength $bank_pins] bank pins, [llength $inputs] inputs, [llength $port_data] port register pins"
}
puts "hold_classes: [llength $bank_pins] bank input pins, [llength $inputs] input ports,\
  [llength $port_registers] port registers"

proc worst_hold {corner arguments} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack {*}$arguments]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc measure {} {
  global bank_pins inputs register_data port_data port_registers data_outputs
  set figures {}
  foreach corner {slow fast} {
    dict set figures bank_inputs $corner [worst_hold $corner [list -to $bank_pins]]
    dict set figures partition_inputs $corner [worst_hold $corner [list -from $inputs -to $register_data]]
    # port registers: paths from registers into their data pins, and from them out to the ports
    set into [worst_hold $corner [list -from [all_registers -clock_pins] -to $port_data]]
    set out [worst_hold $corner [list -from $port_registers -to $data_outputs]]
    dict set figures port_registers $corner [lindex [lsort -real -index 0 [list $into $out]] 0]
  }
  return $figures
}

# the flow's estimate on the routed database, with the fitted wire values
source $platform/setRC.tcl
source flow/$level/wire_rc.tcl
estimate_parasitics -global_routing
set estimate [measure]

read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
set extracted [measure]

# a positive difference is an estimate that reads more hold slack than the extraction
set failed 0
puts [format "%-17s %-5s %9s %9s %9s %7s  %s" class corner estimate extracted difference margin "worst path extracted"]
foreach class $classes {
  foreach corner {slow fast} {
    lassign [dict get $estimate $class $corner] from_estimate
    lassign [dict get $extracted $class $corner] from_extraction start end
    if {![string is double -strict $from_estimate] || ![string is double -strict $from_extraction]} {
      puts "FAIL $class $corner: no hold path found"
      set failed 1
      continue
    }
    set difference [expr {$from_estimate - $from_extraction}]
    set margin [dict get $margins $class]
    puts [format "%-17s %-5s %9.4f %9.4f %9.4f %7.3f  %s -> %s" $class $corner $from_estimate $from_extraction \
      $difference $margin $start $end]
    if {$difference > $margin} {
      puts [format "FAIL %s %s: the estimate reads %.4f ns more hold slack than the extraction, over the %.3f ns margin" \
        $class $corner $difference $margin]
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
puts "hold_classes: every class within its margin"
