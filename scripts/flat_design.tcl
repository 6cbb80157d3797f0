proc fail {message} {
  puts "fail: $message"
  exit 1
}

# output of a script as text; its status is kept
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

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set root $::env(FLAT_ROOT)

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
  typ {
    set cell_corner typ_1p20V_25C
    set macro_corner typ_1p20V_25C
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

# netlists: the partition's module serves all four copies
need_file $::env(FLAT_TOP_NETLIST)
need_file $::env(FLAT_BAND_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BAND_NETLIST)
if {![link_design -no_black_boxes bbr_top]} {
  fail "bbr_top does not link"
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

set copies [lsort [lmap copy [get_cells -quiet -filter "ref_name == bbr_band" *] {get_full_name $copy}]]
if {$copies ne {u_band0 u_band1 u_band2 u_band3}} {
  fail "partition copies are {$copies}, expected u_band0 to u_band3"
}
foreach {macro expected} {RM_IHPSG13_1P_512x64_c2_bm_bist 16 RM_IHPSG13_2P_512x32_c2_bm_bist 4} {
  set found [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]]
  if {$found != $expected} {
    fail "$found instances of $macro, expected $expected"
  }
}
puts "design: bbr_top with [llength [get_cells -hierarchical *]] instances, partitions $copies, mode $mode at $corner"

# parasitics: the top's own nets, then each partition copy from the partition's extraction
if {$::env(FLAT_TOP_SPEF) eq ""} {
  puts "parasitics: none read, net delays and loads are pins only"
} else {
  need_file $::env(FLAT_TOP_SPEF)
  need_file $::env(FLAT_BAND_SPEF)
  set read_status [catch {
    capture spef_messages {
      set spef_read [read_spef $::env(FLAT_TOP_SPEF)]
      foreach copy $copies {
        set spef_read [expr {$spef_read && [read_spef -path $copy $::env(FLAT_BAND_SPEF)]}]
      }
    }
  } read_error]
  set spef_warnings [regexp -all -line {^Warning} $spef_messages]
  if {$spef_warnings > 0} {
    puts "parasitics: $spef_warnings warnings while reading, the first:"
    foreach line [lrange [split [string trim $spef_messages] "\n"] 0 4] {
      puts "parasitics: $line"
    }
  }
  if {$read_status || !$spef_read || [regexp -line {^Error} $spef_messages]} {
    fail "parasitics could not be read: [string trim "$read_error $spef_messages"]"
  }

  # drivers without parasitics; the clock tree's dummy loads and unused inputs drive nothing and are left out
  capture annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count in: [string range $annotation 0 400]"
  }
  set lacking {}
  foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {$driver eq ""} {
      set driver [get_ports -quiet $pattern]
    }
    if {$driver eq "" || [llength [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all]] > 1} {
      lappend lacking $name
    }
  }
  puts "parasitics: $::env(FLAT_TOP_SPEF) and $::env(FLAT_BAND_SPEF) in each copy"
  puts "parasitics: $missing drivers unannotated and $partial partially, [llength $lacking] of them with loads"
  if {[llength $lacking] > $::env(FLAT_MAX_UNANNOTATED)} {
    fail "[llength $lacking] drivers lack parasitics, at most $::env(FLAT_MAX_UNANNOTATED) allowed: [lrange $lacking 0 9]"
  }
  if {[llength $lacking] > 0} {
    puts "parasitics: lacking at [lrange $lacking 0 9]"
  }
}

# constraints of the mode, with the clocks propagated as after the tree
need_file $::env(FLAT_SDC)
set ::clock_tree_built 1
cd $root
set sdc_status [catch {capture sdc_messages { read_sdc $::env(FLAT_SDC) }} sdc_error]
if {$sdc_status || [regexp -line {^Error} $sdc_messages]} {
  fail "$::env(FLAT_SDC) does not read: [string trim "$sdc_error $sdc_messages"]"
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
  fail "$::env(FLAT_SDC) gives [llength $sdc_warnings] warnings: [join [lrange $sdc_warnings 0 4] {; }]"
}

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}
