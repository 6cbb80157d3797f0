set clk_period 8.474
set reset_bound $clk_period
source constraints/bbr_top_clocks.sdc

# no case analysis on test_mode or scan_en here, so that placement and repair see shift, capture and mission paths together

source constraints/bbr_top_boundary.sdc
source constraints/bbr_top_pixels.sdc
source constraints/bbr_top_apb.sdc
source constraints/bbr_top_jtag.sdc
source constraints/bbr_top_scan.sdc
source constraints/bbr_top_resets.sdc

# with test_mode free the APB registers see both clocks through the test clock mux. The bus ports serve only
# while the mux selects pclk, so their paths to and from the clk side of the mux are false here.
set_false_path -from [get_ports {paddr* psel penable pwrite pwdata*}] -to [get_clocks clk]
# APB outputs launched on the clk side of the test clock mux, false for the same reason
set_false_path -from [get_clocks clk] -to [get_ports {prdata* pready pslverr}]

# the test controls settle within the test share of a cycle, as the scan pins do
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# a chain's last top flop launches scan_out on the rising edge, and in shift mode the port has 24 ns before the
# 40% shift budget; the flow times scan_out at the mission period, so it gives the path that whole period here
set_output_delay {*}$core -max 0.0 [get_ports scan_out*]

# the partitions' scan segments meet only in shift at 25 MHz, launched by a lockup latch on the falling edge, so
# the flow bounds the paths from their scan outputs by 40% of the shift period instead of half a mission period
set_max_delay 16.0 -through [get_pins u_band*/scan_out*]

# scan_en changes only between scan shifts at 25 MHz, so the flow bounds its spread to the scan enables by 40% of
# the shift period instead of timing it against the mission clock
set_max_delay -ignore_clock_latency 16.0 -from [get_ports scan_en]

# test_mode is static: it is set before any test starts and never changes under a running clock
set_false_path -from [get_ports test_mode]
