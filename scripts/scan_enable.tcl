proc fail {message} {
  puts "fail: $message"
  exit 1
}

# output of a script as text, with its status kept
proc capture {name script} {
  upvar 1 $name text
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  return -code $status $result
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

set level $::env(SCAN_ENABLE_LEVEL)
set pass $::env(SCAN_ENABLE_PASS)
set corner $::env(SCAN_ENABLE_CORNER)
set root $::env(SCAN_ENABLE_ROOT)
if {$level ni {bbr_band bbr_top}} {
  fail "unknown level $level"
}
if {$pass ni {flow protocol}} {
  fail "unknown pass $pass"
}

# liberty of the corner
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
foreach library $libraries {
  need_file $library
  if {![read_liberty $library]} {
    fail "could not read $library"
  }
}

# netlists: at the top the partition's module serves all four copies
set netlists $::env(SCAN_ENABLE_NETLISTS)
set spefs $::env(SCAN_ENABLE_SPEFS)
if {[llength $netlists] != [llength $spefs] || [llength $netlists] != ($level eq "bbr_top" ? 2 : 1)} {
  fail "expected one netlist and one SPEF per level, got {$netlists} and {$spefs}"
}
foreach netlist $netlists {
  need_file $netlist
  read_verilog $netlist
}
if {![link_design -no_black_boxes $level]} {
  fail "$level does not link"
}

set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] instances without a Liberty cell: [lrange $unlinked 0 9]"
}

set copies {}
if {$level eq "bbr_top"} {
  set copies [lsort [lmap copy [get_cells -quiet -filter "ref_name == bbr_band" *] {get_full_name $copy}]]
  if {$copies ne {u_band0 u_band1 u_band2 u_band3}} {
    fail "partition copies are {$copies}, expected u_band0 to u_band3"
  }
}
puts "design: $level with [llength [get_cells -hierarchical *]] instances, $pass pass at $corner"

# parasitics: the level's own nets, and at the top each partition copy from the partition's extraction
foreach spef $spefs {
  need_file $spef
}
set read_status [catch {
  capture spef_messages {
    if {$level eq "bbr_band"} {
      set spef_read [read_spef [lindex $spefs 0]]
    } else {
      set spef_read [read_spef [lindex $spefs 1]]
      foreach copy $copies {
        set spef_read [expr {$spef_read && [read_spef -path $copy [lindex $spefs 0]]}]
      }
    }
  }
} read_error]
if {$read_status || !$spef_read || [regexp -line {^Error} $spef_messages]} {
  fail "parasitics could not be read: [string trim "$read_error $spef_messages"]"
}
set spef_warnings [regexp -all -line {^Warning} $spef_messages]
puts "parasitics: [join $spefs {, }], $spef_warnings warnings while reading"

# every net of the scan enable tree must have parasitics
capture annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation count in: [string range $annotation 0 400]"
}
set tree {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -trace_arcs all] {
  dict set tree [get_full_name $pin] 1
}
dict set tree scan_en 1
set lacking {}
foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  if {[dict exists $tree $name]} {
    lappend lacking $name
  }
}
puts "parasitics: $missing drivers unannotated and $partial partially, [llength $lacking] of them in the scan enable tree"
if {[llength $lacking] > 0} {
  fail "[llength $lacking] drivers of the scan enable tree lack parasitics: [lrange $lacking 0 9]"
}

# constraints
set ::clock_tree_built 1
cd $root
if {$pass eq "flow"} {
  set sdc constraints/$level.sdc
  need_file $sdc
  set sdc_status [catch {capture sdc_messages { read_sdc $sdc }} sdc_error]
} else {
  # the capture clock; the period drops out of the figures
  set clk_period 8.474
  set sdc constraints/${level}_clocks.sdc
  need_file $sdc
  set sdc_status [catch {
    capture sdc_messages {
      source $sdc
      set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
      set_input_delay -clock clk 0.0 [get_ports scan_en]
    }
  } sdc_error]
}
if {$sdc_status || [regexp -line {^Error} $sdc_messages]} {
  fail "$sdc does not read: [string trim "$sdc_error $sdc_messages"]"
}

# The top's reset exceptions end at the partitions' rst_n pins, which are no endpoints once the partitions are
# flattened. Their paths start at the rst_n port, whose own exceptions bound them, so these warnings are expected.
set sdc_warnings {}
foreach line [split $sdc_messages "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Warning 1551: .* 'u_band[0-3]/rst_n' is not a valid endpoint\.$} $line]} continue
  lappend sdc_warnings $line
}
if {[llength $sdc_warnings] > 0} {
  fail "$sdc gives [llength $sdc_warnings] warnings: [join [lrange $sdc_warnings 0 4] {; }]"
}
set_case_analysis 1 [get_ports test_mode]
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Scan enable loads by kind. Loads that scan_en reaches only with test_mode at 0 are left out, and so are the
# antenna diodes, which have no output and no timing check.
set enabled {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -trace_arcs timing] {
  dict set enabled [get_full_name $pin] 1
}
set kinds {}
set loads {}
set blocked 0
set diodes 0
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all] {
  set name [get_full_name $pin]
  if {![dict exists $enabled $name]} {
    incr blocked
    continue
  }
  set kind other
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance eq ""} {
    set kind port
  } elseif {[llength [get_pins -quiet -of_objects $instance -filter "direction == output"]] == 0} {
    incr diodes
    continue
  } else {
    set cell [get_property $instance ref_name]/[get_property $pin lib_pin_name]
    if {[regexp {^sg13g2_sdf\w+/SCE$} $cell]} {
      set kind scan_flop
    } elseif {[regexp {^sg13g2_s?lgcp\w+/(SCE|GATE)$} $cell]} {
      set kind clock_gate
    }
  }
  dict set loads $name $kind
  dict incr kinds $kind
}
if {[dict size $loads] == 0} {
  fail "scan_en reaches no load"
}
puts "loads: [dict size $loads] reached with test_mode at 1, $blocked more only with test_mode at 0, $diodes diodes"
foreach kind {scan_flop clock_gate other port} {
  puts "loads: [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $kind"
}

# Worst path to each load, as {slack arrival latency checked bound clock edge} in ns. A path end lasts only until
# the next search, so its figures are taken at once.
proc worst_paths {side} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $found $name]} continue
    set clock [$end target_clk]
    dict set found $name [list [get_property $end slack] [ns [$end data_arrival_time]] [ns [$end target_clk_delay]] \
      [$end is_check] [$end is_path_delay] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] \
      [expr {$clock eq "NULL" ? "none" : [[$end target_clk_edge] transition]}]]
  }
  return $found
}

proc require_all_timed {paths side} {
  global loads
  set untimed {}
  dict for {name kind} $loads {
    if {![dict exists $paths $name]} {
      lappend untimed "$name ($kind)"
    }
  }
  if {[llength $untimed] > 0} {
    fail "[llength $untimed] loads have no $side path from scan_en: [lrange $untimed 0 9]"
  }
}

if {$pass eq "flow"} {
  # the flow's bound, as its constraints state it
  set paths [worst_paths max]
  require_all_timed $paths setup
  set worst ""
  dict for {name path} $paths {
    lassign $path slack arrival latency checked bound
    if {!$bound} {
      fail "the path to $name is not bound by a set_max_delay from scan_en in $sdc"
    }
    if {$worst eq "" || $slack < [lindex [dict get $paths $worst] 0]} {
      set worst $name
    }
  }
  lassign [dict get $paths $worst] slack arrival
  puts [format "worst bound: %s, arrival %.3f ns, slack %.3f ns" $worst $arrival $slack]
  report_checks -path_delay max -from [get_ports scan_en] -to $worst -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(SCAN_ENABLE_OUT)/worst_bound.rpt
  puts [format "result bound_slack %.3f" $slack]
  puts "done"
  exit 0
}

# scan_en is launched at a rising edge of clk at its port. Setup is checked at the next edge, one period later, and
# hold at the launching edge itself, so a change must come at least lead before an edge and at least hold after one.
set period [get_property [get_clocks clk] period]
set figures {}
foreach {side key} {max lead min hold} {
  set paths [worst_paths $side]
  require_all_timed $paths $key
  set rows {}
  dict for {name kind} $loads {
    lassign [dict get $paths $name] slack arrival latency checked bound clock edge
    if {!$checked || $clock ne "clk" || $edge ne "^"} {
      fail "the $side path to $name ends in no check on a rising edge of clk ($clock $edge)"
    }
    set figure [expr {$key eq "lead" ? $period - $slack : -$slack}]
    lappend rows [list $figure $arrival $latency $name $kind]
  }
  set rows [lsort -real -decreasing -index 0 $rows]

  # per kind: the spread of arrivals and the worst load
  foreach kind {scan_flop clock_gate other port} {
    set group [lsearch -all -inline -index 4 $rows $kind]
    if {[llength $group] == 0} continue
    set arrivals [lmap row $group {lindex $row 1}]
    puts [format "%-4s %-10s %6d loads, arrival %6.3f to %6.3f ns, %s %6.3f ns at %s" $key $kind [llength $group] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $key [lindex $group 0 0] [lindex $group 0 3]]
  }
  lassign [lindex $rows 0] figure arrival latency name kind
  puts [format "worst %s: %.3f ns at %s (%s), scan_en arrival %.3f ns, clock arrival %.3f ns" $key $figure $name \
    $kind $arrival $latency]
  report_checks -path_delay $side -from [get_ports scan_en] -to $name -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(SCAN_ENABLE_OUT)/worst_$key.rpt
  puts [format "result %s %.3f" $key $figure]
}
puts "result loads [dict size $loads]"
puts "done"
