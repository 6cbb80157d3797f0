set clk_period 8.474
set reset_bound $clk_period
source constraints/bbr_band_clocks.sdc

# no case analysis on test_mode or scan_en here, so that placement and repair see shift, capture and mission paths together

source constraints/bbr_band_ports.sdc

# the lockup latch launches scan_out on the falling edge, which at the shift period leaves 3.75 ns to the port
# before the shift budget. The flow times scan_out at the mission period, so it gets that same window here.
set_output_delay {*}$outside -max [expr {$clk_period / 2 - 0.25 - 3.75}] [get_ports scan_out*]

# scan_en changes only between scan shifts at 25 MHz, so the flow bounds its spread to the scan enables by 40% of
# the shift period instead of timing it against the mission clock
set_max_delay -ignore_clock_latency 16.0 -from [get_ports scan_en]

# test_mode is static: it is set before any test starts and never changes under a running clock
set_false_path -from [get_ports test_mode]
