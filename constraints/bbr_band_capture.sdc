set clk_period 8.474
set reset_bound $clk_period
source constraints/bbr_band_clocks.sdc

# at-speed capture: test mode on, reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]
# at-speed capture: scan enable off
set_case_analysis 0 [get_ports scan_en]

source constraints/bbr_band_ports.sdc
source constraints/bbr_band_scan_idle.sdc
