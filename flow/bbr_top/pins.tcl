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

# APB, JTAG and scan on the south edge, spread over the five corridors that lead north to the strip (the west
# margin, the three channels and the east margin) by interface, so that no corridor uses more than about half of its
# vertical tracks: scan inputs west, the test access port and test controls through the western channel, the APB
# write side through the middle channel and its read side through the eastern one, scan outputs east. A corridor of
# 34.6 um has about 118 usable vertical tracks on Metal2 and Metal4; the largest group is the write side's 49 nets.
set die_right [ord::dbu_to_microns [$die xMax]]
set corridors [list [expr {[lindex $bands 0 0] / 2}]]
for {set band 0} {$band < 3} {incr band} {
  lappend corridors [expr {([lindex $bands $band 1] + [lindex $bands [expr {$band + 1}] 0]) / 2}]
}
lappend corridors [expr {([lindex $bands 3 1] + $die_right) / 2}]
set reach 60.0
proc corridor_region {centre reach right} {
  return [format "bottom:%.2f-%.2f" [expr {max(0.0, $centre - $reach)}] [expr {min($right, $centre + $reach)}]]
}
set groups [list \
  [get_ports scan_in*] \
  [get_ports {tck tms tdi tdo trst_n scan_en test_mode}] \
  [get_ports {pclk presetn paddr* psel penable pwrite pwdata*}] \
  [get_ports {prdata* pready pslverr}] \
  [get_ports scan_out*]]
foreach centre $corridors group $groups {
  set_io_pin_constraint -region [corridor_region $centre $reach $die_right] -pin_names $group
}
