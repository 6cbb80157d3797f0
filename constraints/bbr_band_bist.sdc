set clk_period 8.474
set reset_bound 4.0
source constraints/bbr_band_clocks.sdc

# memory test: test mode off
set_case_analysis 0 [get_ports test_mode]
# memory test: scan enable off
set_case_analysis 0 [get_ports scan_en]

# the banks stay on their test ports for the whole march
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_case_analysis 1 [get_pins -of_objects $banks -filter "lib_pin_name == A_BIST_EN"]

source constraints/bbr_band_ports.sdc
source constraints/bbr_band_scan_idle.sdc
