set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set bands {}
set spectra {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bbr_band { lappend bands [$inst getName] }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend spectra [$inst getName] }
  }
}
set bands [lsort -dictionary $bands]
set spectra [lsort -dictionary $spectra]
if {[llength $bands] != 4 || [llength $spectra] != 4} {
  error "expected four partitions and four correlator macros, found [llength $bands] and [llength $spectra]"
}

# partitions west to east in band order, 40 um from the west and south edges, 25 um channels between them
set margin 40.0
set channel 25.0
set band_master [[$block findInst [lindex $bands 0]] getMaster]
set band_width [ord::dbu_to_microns [$band_master getWidth]]
set band_height [ord::dbu_to_microns [$band_master getHeight]]
set x $margin
foreach name $bands {
  place_macro -macro_name $name -location [list $x $margin] -orientation R0
  set x [expr {$x + $band_width + $channel}]
}

# correlator macros along the north of the strip with their pins facing south, two on each side of the
# central gap where clk and rst_n come in
set spectrum_master [[$block findInst [lindex $spectra 0]] getMaster]
set spectrum_width [ord::dbu_to_microns [$spectrum_master getWidth]]
set spectrum_height [ord::dbu_to_microns [$spectrum_master getHeight]]
set centre_gap 200.0
set spacing 20.0
set y [expr {$core_top - 5.04 - $spectrum_height}]
set centre [expr {$die_width / 2}]
set west_inner [expr {round(($centre - $centre_gap / 2 - $spectrum_width) / 0.48) * 0.48}]
set east_inner [expr {round(($centre + $centre_gap / 2) / 0.48) * 0.48}]
place_macro -macro_name [lindex $spectra 0] -location [list [expr {$west_inner - $spacing - $spectrum_width}] $y] -orientation R0
place_macro -macro_name [lindex $spectra 1] -location [list $west_inner $y] -orientation R0
place_macro -macro_name [lindex $spectra 2] -location [list $east_inner $y] -orientation R0
place_macro -macro_name [lindex $spectra 3] -location [list [expr {$east_inner + $spectrum_width + $spacing}] $y] -orientation R0
