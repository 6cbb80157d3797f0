# the APB bus is held quiet in this mode, so its budgets apply to no path
set_false_path -from [get_ports {paddr* psel penable pwrite pwdata*}]
# APB outputs, quiet in this mode like the inputs
set_false_path -to [get_ports {prdata* pready pslverr}]
