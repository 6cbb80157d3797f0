set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bbr_band"} {
    set box [$inst getBBox]
    lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set strip_bottom [expr {[lindex $bands 0 2] + 20.0}]

# clk and rst_n enter at the north edge centre, in the gap between the correlator macros
set centre [expr {round($width / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $centre $height] -pin_size {0.28 0.56} -force_to_die_boundary
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre - 40}] [expr {$centre + 40}]] -pin_names [get_ports rst_n]

# pixels enter on the west edge and leave on the east edge, within the strip
set_io_pin_constraint -region [format "left:%.2f-%.2f" $strip_bottom [expr {$height - 20}]] -pin_names [get_ports pix_in*]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $strip_bottom [expr {$height - 20}]] -pin_names [get_ports pix_out*]

# APB, JTAG and scan on the south edge at the mouths of the margins and channels that lead north to the strip
set mouths [list [expr {[lindex $bands 0 0] / 2}]]
for {set band 0} {$band < 3} {incr band} {
  lappend mouths [expr {([lindex $bands $band 1] + [lindex $bands [expr {$band + 1}] 0]) / 2}]
}
set mouth 60.0
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 0 [expr {[lindex $mouths 0] + $mouth}]] -pin_names [get_ports scan_in*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {[lindex $mouths 1] - $mouth}] [expr {[lindex $mouths 1] + $mouth}]] \
  -pin_names [get_ports {tck tms tdi tdo trst_n scan_en test_mode}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {[lindex $mouths 2] - $mouth}] [expr {[lindex $mouths 2] + $mouth}]] \
  -pin_names [get_ports {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {[lindex $mouths 3] - $mouth}] [expr {[lindex $mouths 3] + $mouth}]] \
  -pin_names [get_ports scan_out*]
