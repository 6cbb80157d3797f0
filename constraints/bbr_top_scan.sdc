# scan, south edge
set test_share [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $test_share [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $test_share [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
