set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set quarter [expr {$width / 4}]

# every pin is on the north edge, facing the top strip
place_pin -pin_name clk -layer Metal4 -location [list [expr {round($width / 2 / 0.48) * 0.48}] $height] -pin_size {0.28 0.56} -force_to_die_boundary

# west: scan segment inputs and the incoming stream, which the top's input slices drive
set_io_pin_constraint -region [format "top:%.2f-%.2f" 0 $quarter] -pin_names [get_ports {scan_in* pix_in_* band_id*}]

# centre: model words, line start and offsets from the centre of the top, with the reset and test controls
set_io_pin_constraint -region [format "top:%.2f-%.2f" $quarter [expr {2 * $quarter - 10}]] -pin_names [get_ports {mdl_* line_* ofs_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {2 * $quarter + 10}] [expr {3 * $quarter}]] -pin_names [get_ports {rst_n test_mode scan_en bist_*}]

# east: the outgoing stream toward the top's output slices, and the scan segment outputs
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {3 * $quarter}] $width] -pin_names [get_ports {pix_out_* scan_out*}]
