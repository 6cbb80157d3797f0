# Signal wires stay off Metal4 over the banks: the bank holds its supply pins and obstructions there, and nets that
# crossed the banks on TopMetal1 dropped their via stacks onto it. The designed-tree partition's detailed routing
# stalled at 422 markers, 166 of them Metal4 shorts against the banks' VDD and VSS over banks 0 and 1. A routing
# blockage over each bank on Metal4 makes the global router end such crossings beyond the bank; the bank's signal
# pins are on Metal2 at its pin edge and its supply grid is already built.
proc bank_blockages {master layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    foreach name $layers {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "bank_blockages: no layer $name"
      }
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  if {$count == 0} {
    error "bank_blockages: no instance of $master"
  }
  puts "bank blockages: $count routing blockages over the $master instances"
}
