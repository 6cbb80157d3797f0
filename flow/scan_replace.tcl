# scan flops go in before the grid, because scan_replace fails on a database with a power grid
set_dft_config -max_chains 20 -clock_mixing clock_mix
scan_replace
