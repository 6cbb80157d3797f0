# rst_n and presetn are asserted asynchronously: in mission mode they reach only their reset synchronizers, and in
# test mode the bypass spreads them to every register; the tester holds them for a whole cycle
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n presetn}]
# their release is resynchronized, or held still by the tester, so no hold check applies
set_false_path -hold -from [get_ports {rst_n presetn}]

# each partition synchronizes rst_n itself, so the path to its reset pin is bounded like the port's
set_max_delay -ignore_clock_latency $reset_bound -to [get_pins u_band*/rst_n]
# the partitions resynchronize the release, so no hold check applies at their reset pins
set_false_path -hold -to [get_pins u_band*/rst_n]
