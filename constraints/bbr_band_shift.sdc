set clk_period 40.0
set reset_bound $clk_period
source constraints/bbr_band_clocks.sdc

# scan shift: test mode on, reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]
# scan shift: scan enable on
set_case_analysis 1 [get_ports scan_en]

source constraints/bbr_band_ports.sdc
