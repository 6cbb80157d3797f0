set clk_period 8.474
set reset_bound $clk_period
source constraints/bbr_top_clocks.sdc

# at-speed capture: test mode on, APB registers on clk through the test clock mux
set_case_analysis 1 [get_ports test_mode]
# at-speed capture: scan enable off
set_case_analysis 0 [get_ports scan_en]

source constraints/bbr_top_boundary.sdc
source constraints/bbr_top_pixels.sdc
source constraints/bbr_top_apb_test.sdc
source constraints/bbr_top_jtag.sdc
source constraints/bbr_top_scan.sdc
source constraints/bbr_top_scan_idle.sdc
source constraints/bbr_top_resets.sdc
