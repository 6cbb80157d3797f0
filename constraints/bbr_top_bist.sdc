set clk_period 8.474
set reset_bound 4.0
source constraints/bbr_top_clocks.sdc

# memory test: test mode off, APB registers on pclk
set_case_analysis 0 [get_ports test_mode]
# memory test: scan enable off
set_case_analysis 0 [get_ports scan_en]

# the correlator macros stay on their test ports, A and B, for the whole march
set spectra [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set_case_analysis 1 [get_pins -of_objects $spectra -filter "lib_pin_name =~ ?_BIST_EN"]

source constraints/bbr_top_boundary.sdc
source constraints/bbr_top_pixels.sdc
source constraints/bbr_top_apb.sdc
source constraints/bbr_top_jtag.sdc
source constraints/bbr_top_scan.sdc
source constraints/bbr_top_scan_idle.sdc
source constraints/bbr_top_resets.sdc
