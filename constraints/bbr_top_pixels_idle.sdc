# the pixel streams carry nothing in this mode, so their budgets apply to no path
set_false_path -from [get_ports {pix_in*_data* pix_in*_valid pix_out*_ready}]
# pixel stream outputs, idle in this mode like the inputs
set_false_path -to [get_ports {pix_in*_ready pix_out*_data* pix_out*_valid}]
