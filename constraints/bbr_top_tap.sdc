set clk_period 8.474
source constraints/bbr_top_clocks.sdc

# TAP access: test mode off
set_case_analysis 0 [get_ports test_mode]
# TAP access: scan enable off
set_case_analysis 0 [get_ports scan_en]
# TAP access: core reset asserted throughout
set_case_analysis 0 [get_ports rst_n]
# TAP access: APB reset asserted throughout
set_case_analysis 0 [get_ports presetn]

source constraints/bbr_top_boundary.sdc
source constraints/bbr_top_pixels.sdc
source constraints/bbr_top_apb.sdc
source constraints/bbr_top_jtag.sdc
source constraints/bbr_top_scan.sdc
source constraints/bbr_top_pixels_idle.sdc
source constraints/bbr_top_apb_idle.sdc
source constraints/bbr_top_scan_idle.sdc
