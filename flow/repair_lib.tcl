# shared by the repair hooks

# repair_timing can string dozens of rebuffer cells on one side path and then fail on it. Returns the names of the
# rebuffers whose only load is another rebuffer.
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*rebuffer*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      if {[llength $loads] == 1 && [string match "*rebuffer*" [lindex $loads 0]]} {
        lappend chained [$inst getName] [lindex $loads 0]
      }
    }
  }
  return [lsort -unique $chained]
}

# strips the chains; remove_buffers with no argument would strip every buffer, the clock tree too, so an empty
# list returns without calling it. Returns the number of buffers removed.
proc strip_rebuffer_chains {} {
  set chained [rebuffer_chains]
  puts "rebuffer chains: [llength $chained] buffers"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
