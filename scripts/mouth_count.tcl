# Per corridor of the top (the west margin, the three channels and the east margin, each with the partitions' side
# margins beside it) and its mouth at the strip: the south-edge nets that run up the corridor, the partition pins
# within 60 um of the mouth that escape north through it, and the routing tracks that the corridor and the cell-free
# band above the partitions offer on each layer. Usage: ODB=... openroad -no_splash -exit scripts/mouth_count.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set to_um {apply {{value} {ord::dbu_to_microns $value}}}

set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bbr_band"} {
    lappend bands [$inst getBBox]
  }
}
if {[llength $bands] != 4} {
  error "mouth_count: expected four partitions, found [llength $bands]"
}
set bands [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $bands]
set band_top [ord::dbu_to_microns [[lindex $bands 0] yMax]]
set side_margin 4.8
set free_band 30.24

# corridors: outline gap plus the partitions' side margins
set corridors [list [list west [ord::dbu_to_microns [$die xMin]] [expr {[ord::dbu_to_microns [[lindex $bands 0] xMin]] + $side_margin}]]]
foreach name {channel_1 channel_2 channel_3} west [lrange $bands 0 2] east [lrange $bands 1 3] {
  lappend corridors [list $name [expr {[ord::dbu_to_microns [$west xMax]] - $side_margin}] \
    [expr {[ord::dbu_to_microns [$east xMin]] + $side_margin}]]
}
lappend corridors [list east [expr {[ord::dbu_to_microns [[lindex $bands 3] xMax]] - $side_margin}] [ord::dbu_to_microns [$die xMax]]]

proc pitch {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "mouth_count: no layer $name"
  }
  return [ord::dbu_to_microns [$layer getPitch]]
}

puts [format "%-10s %8s %6s %6s %6s %8s %8s %8s %8s" corridor width south corner turns M2_tracks M4_tracks M3_band M5_band]
foreach corridor $corridors {
  lassign $corridor name x1 x2
  set centre [expr {($x1 + $x2) / 2}]
  # south-edge pins assigned to this corridor: nearer its centre than any other corridor's
  set south {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} {
      continue
    }
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set nearest ""
    set distance 1e9
    foreach other $corridors {
      set other_centre [expr {([lindex $other 1] + [lindex $other 2]) / 2}]
      if {abs($x - $other_centre) < $distance} {
        set distance [expr {abs($x - $other_centre)}]
        set nearest [lindex $other 0]
      }
    }
    if {$nearest eq $name} {
      lappend south [[$bterm getNet] getName]
    }
  }
  # partition pins within 60 um of the mouth
  set corner {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bbr_band"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [ord::dbu_to_microns $x]
      if {$found && $x > $x1 - 60.0 && $x < $x2 + 60.0} {
        lappend corner [[$iterm getNet] getName]
      }
    }
  }
  set width [expr {$x2 - $x1}]
  puts [format "%-10s %8.1f %6d %6d %6d %8d %8d %8d %8d" $name $width [llength $south] [llength $corner] \
    [expr {[llength $south] + [llength $corner]}] \
    [expr {int($width / [pitch $tech Metal2])}] [expr {int($width / [pitch $tech Metal4])}] \
    [expr {int($free_band / [pitch $tech Metal3])}] [expr {int($free_band / [pitch $tech Metal5])}]]
}
