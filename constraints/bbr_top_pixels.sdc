# detector interface, west edge
set_input_delay {*}$core -max 3.8 [get_ports {pix_in*_data* pix_in*_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_in*_data* pix_in*_valid}]
set_output_delay {*}$core -max 3.8 [get_ports pix_in*_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_in*_ready]

# compressor interface, east edge
set_input_delay {*}$core -max 3.4 [get_ports pix_out*_ready]
set_input_delay {*}$core -min 0.0 [get_ports pix_out*_ready]
set_output_delay {*}$core -max 3.4 [get_ports {pix_out*_data* pix_out*_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_out*_data* pix_out*_valid}]
