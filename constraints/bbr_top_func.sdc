set clk_period 8.474
set reset_bound 4.0
source constraints/bbr_top_clocks.sdc

# mission mode: test mode off, APB registers on pclk
set_case_analysis 0 [get_ports test_mode]
# mission mode: scan enable off
set_case_analysis 0 [get_ports scan_en]

source constraints/bbr_top_boundary.sdc
source constraints/bbr_top_pixels.sdc
source constraints/bbr_top_apb.sdc
source constraints/bbr_top_jtag.sdc
source constraints/bbr_top_scan.sdc
source constraints/bbr_top_scan_idle.sdc
source constraints/bbr_top_resets.sdc
