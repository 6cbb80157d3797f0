# setup repair right after placement, so that the clock tree starts from timing within reach; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# repair_timing can string dozens of rebuffer cells on one side path and then fail on it, so strip such chains
# (a rebuffer whose only load is another rebuffer) and repair again without new buffers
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
set chained [lsort -unique $chained]
puts "rebuffer chains: [llength $chained] buffers"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -repair_tns 100 -verbose
}

detailed_placement
optimize_mirroring
check_placement -verbose
