set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]

# keep-outs around each back-to-back pair: 10 um at the outer pin edges for the capture registers' pin access,
# 5 um at the sides, and the whole gap between the two macros
set pin_keepout [ord::microns_to_dbu 10.0]
set side_keepout [ord::microns_to_dbu 5.0]
foreach {lower upper} [lmap item $banks {lindex $item 1}] {
  set low [$lower getBBox]
  set high [$upper getBBox]
  odb::dbBlockage_create $block \
    [expr {min([$low xMin], [$high xMin]) - $side_keepout}] \
    [expr {[$low yMin] - $pin_keepout}] \
    [expr {max([$low xMax], [$high xMax]) + $side_keepout}] \
    [expr {[$high yMax] + $pin_keepout}]
}
