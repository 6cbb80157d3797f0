# JTAG, south edge
set_input_delay {*}$jtag -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 20.0 [get_ports tdo]
set_output_delay {*}$jtag -min 0.0 [get_ports tdo]

# trst_n is asserted asynchronously and reaches the TAP's reset synchronizer, or every TAP register through its
# bypass in test mode, so only its delay is bounded
set_max_delay -ignore_clock_latency 10.0 -from [get_ports trst_n]
# its release is resynchronized on tck, or held still by the tester, so no hold check applies
set_false_path -hold -from [get_ports trst_n]
