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

# the tester changes the bus only while shifting and holds it through the capture pulses, so in capture a bus path
# has the whole shift period of 40 ns. The port's input delay (40% of the period of clk) and the reference
# latency still count into the arrival; a bound of 16 ns left about 8 ns after them and failed by 1 ns.
set shift_period 40.0
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {paddr* psel penable pwrite pwdata*}]
# bus outputs are strobed by the tester at the shift rate, as above
set_max_delay -ignore_clock_latency $shift_period -to [get_ports {prdata* pready pslverr}]
