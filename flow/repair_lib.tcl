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

# strips the chains. remove_buffers hands its arguments to get_cells as one list, which escapes the brackets of a
# hierarchical name a second time, so a name list matched nothing and an empty match strips every buffer, the clock
# tree too (8,027 buffers at the top). Each name is therefore looked up on its own and the instances are passed;
# a name that does not match, or a count that differs, stops the stage. Returns the number of buffers removed.
proc strip_rebuffer_chains {} {
  set chained [rebuffer_chains]
  puts "rebuffer chains: [llength $chained] buffers"
  if {[llength $chained] == 0} {
    return 0
  }
  set cells {}
  foreach name $chained {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "strip_rebuffer_chains: instance $name matched [llength $cell] cells"
    }
    lappend cells $cell
  }
  if {[llength [get_cells $cells]] != [llength $chained]} {
    error "strip_rebuffer_chains: [llength $chained] names gave [llength [get_cells $cells]] cells"
  }
  set before [llength [[ord::get_db_block] getInsts]]
  remove_buffers {*}$cells
  set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
  if {$removed > [llength $chained]} {
    error "strip_rebuffer_chains: removed $removed instances for [llength $chained] chained buffers"
  }
  puts "rebuffer chains: removed $removed buffers"
  return $removed
}
