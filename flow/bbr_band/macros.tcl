set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 3.78
set site_width 0.48

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four bank macros, found [llength $banks]"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# banks centred across the partition, leaving equal side margins for the clock trunk and the buses that pass the macros
set x [expr {round(([ord::dbu_to_microns [$die dx]] - $macro_width) / 2 / $site_width) * $site_width}]

# back-to-back pairs with their pin edges facing the logic bands; the north band holds the ports, packer, warp
# and BIST, about a quarter of the logic, the centre band the window and filters, and the south band only bank 3's
# capture and drive registers
set pair_gap 7.56
set logic_height [expr {$core_top - $core_bottom - 4 * $macro_height - 2 * $pair_gap}]
set south_band 68.04
set north_band [expr {round(0.25 * $logic_height / $row_height) * $row_height}]
set bank3_y [expr {$core_bottom + $south_band}]
set bank2_y [expr {$bank3_y + $macro_height + $pair_gap}]
set bank0_y [expr {$core_top - $north_band - $macro_height}]
set bank1_y [expr {$bank0_y - $pair_gap - $macro_height}]
set bank2_y [expr {$core_bottom + ceil(($bank2_y - $core_bottom) / $row_height) * $row_height}]
set bank0_y [expr {$core_bottom + floor(($bank0_y - $core_bottom) / $row_height) * $row_height}]
set bank1_y [expr {$core_bottom + floor(($bank1_y - $core_bottom) / $row_height) * $row_height}]

# bank 0 faces the north band, banks 1 and 2 the centre band, bank 3 the south band
place_macro -macro_name [lindex $banks 0] -location [list $x $bank0_y] -orientation MX
place_macro -macro_name [lindex $banks 1] -location [list $x $bank1_y] -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list $x $bank2_y] -orientation MX
place_macro -macro_name [lindex $banks 3] -location [list $x $bank3_y] -orientation R0
