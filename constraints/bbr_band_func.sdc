set clk_period 8.474
set reset_bound 4.0
source constraints/bbr_band_clocks.sdc

# mission mode: test mode off
set_case_analysis 0 [get_ports test_mode]
# mission mode: scan enable off
set_case_analysis 0 [get_ports scan_en]

source constraints/bbr_band_ports.sdc
source constraints/bbr_band_scan_idle.sdc
