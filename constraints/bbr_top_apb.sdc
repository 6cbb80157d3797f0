# APB, south edge
set_input_delay {*}$apb -max 10.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb -max 10.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata* pready pslverr}]
