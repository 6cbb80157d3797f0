create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# APB crossing: request and acknowledge pass two-flop synchronizers and the words they qualify are held, so the
# data only needs a bound of one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# APB crossing toward the core: the held request word is taken once into a clk register on the synchronized request,
# so each path is a single register-to-register hop, bounded by one core period like the other direction
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# hold across the APB crossing is covered by the synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# hold across the APB crossing toward the core is covered by the synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# TAP crossing: the BIST start request is synchronized into clk and the BIST results are held while the TAP reads them
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
# TAP crossing toward the core, bounded by one core period like the other direction
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# hold across the TAP crossing is covered by the synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# hold across the TAP crossing toward the core is covered by the synchronizers
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
