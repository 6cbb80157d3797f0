set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every partition port is registered on the partition side, so the top gets most of the cycle to cross the die
set top_share 5.0
set test_share [expr {0.4 * $clk_period}]

# pixel streams
set_input_delay {*}$outside -max $top_share [get_ports {pix_in_data* pix_in_valid pix_out_ready}]
set_input_delay {*}$outside -min 0.1 [get_ports {pix_in_data* pix_in_valid pix_out_ready}]
set_output_delay {*}$outside -max $top_share [get_ports {pix_in_ready pix_out_data* pix_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {pix_in_ready pix_out_data* pix_out_valid}]

# model words, line start and offset broadcast
set_input_delay {*}$outside -max $top_share [get_ports {band_id* mdl_* line_go ofs_*}]
set_input_delay {*}$outside -min 0.1 [get_ports {band_id* mdl_* line_go ofs_*}]
set_output_delay {*}$outside -max $top_share [get_ports line_ready]
set_output_delay {*}$outside -min 0.0 [get_ports line_ready]

# memory test
set_input_delay {*}$outside -max $top_share [get_ports bist_start]
set_input_delay {*}$outside -min 0.1 [get_ports bist_start]
set_output_delay {*}$outside -max $top_share [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail*}]

# scan segments and test controls
set_input_delay {*}$outside -max $test_share [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $test_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# rst_n is asserted asynchronously: in mission mode it reaches only the reset synchronizer, and in test mode the
# bypass spreads it to every register; the tester holds it for a whole cycle, so its delay is bounded by one
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]

# the release is resynchronized, or held still by the tester, so no hold check applies
set_false_path -hold -from [get_ports rst_n]
