# APB, south edge: in test mode the APB registers run on clk, and the tester drives the bus with the other test pins
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$core -min 0.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {prdata* pready pslverr}]
set_output_delay {*}$core -min 0.0 [get_ports {prdata* pready pslverr}]
