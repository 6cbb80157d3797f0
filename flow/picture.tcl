read_db $::env(ODB)

set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set driven ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven [[$iterm getNet] getSigType]
    }
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {$driven eq "CLOCK"} {
    set kind clock
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
