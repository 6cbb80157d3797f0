set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]

# six taps per rail on the northmost TopMetal2 strap of each net, spread evenly along the north edge
set taps 6
set tap_length [ord::microns_to_dbu 20.0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set north ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer && ($north eq "" || [$wire yMax] > [$north yMax])} {
        set north $wire
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  for {set tap 0} {$tap < $taps} {incr tap} {
    set x [expr {[$die xMin] + ($tap + 0.5) * [$die dx] / $taps}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {int($x - $tap_length / 2)}] [$north yMin] [expr {int($x + $tap_length / 2)}] [$north yMax]
    $pin setPlacementStatus FIRM
  }
}
