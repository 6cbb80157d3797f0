set block [ord::get_db_block]
set core [$block getCoreArea]

# keep-outs: 10 um below the correlator macros' pin edges and 5 um at their sides and tops
set pin_keepout 10.0
set side_keepout 5.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $side_keepout]}] \
    [expr {[$box yMin] - [ord::microns_to_dbu $pin_keepout]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $side_keepout]}] \
    [expr {[$box yMax] + [ord::microns_to_dbu $side_keepout]}]
}

# no rows below the strip: the top's cells stay out of the channels and margins, and its rails end at the strip.
# Nor in a band of the strip 30.24 um (eight rows) deep above the partitions: the corridors' nets turn there toward
# the strip and the neighbouring partitions' corner pins escape north, so the band's tracks are kept for them; trunk
# buffers, port delay cells and slices stand above it.
set free_band [ord::microns_to_dbu 30.24]
set band_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bbr_band"} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
if {$band_top == [$core yMin]} {
  error "keepouts: no partition placed before the rows are cut"
}
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_top + $free_band} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "keepouts: $removed rows removed below [ord::dbu_to_microns [expr {$band_top + $free_band}]] um"
