source [file join [file dirname [info script]] flat_design.tcl]

# slack and total negative slack
foreach {side check} {max setup min hold} {
  capture text { report_worst_slack -$side -digits 3 }
  regexp {worst slack \S+ (\S+)} $text -> worst
  capture text { report_tns -$side -digits 3 }
  regexp {tns \S+ (\S+)} $text -> total
  puts "result ${check}_wns [expr {[info exists worst] ? $worst : "none"}]"
  puts "result ${check}_tns [expr {[info exists total] ? $total : "none"}]"
  unset -nocomplain worst total
}

# worst paths
set count $::env(FLAT_PATHS)
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set clocks {}
    foreach clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
      lappend clocks [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    }
    set clocks [join $clocks " to "]
    puts [format "path %-5s %9.3f  %s -> %s (%s)" $check [get_property $end slack] $from $to $clocks]
  }
  report_checks -path_delay $side -group_path_count $count -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(FLAT_OUT)/${check}_paths.rpt
}
puts "done"
