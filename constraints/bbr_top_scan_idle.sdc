# scan_out carries the chains only while shifting; in this mode the last flop of each chain is not observed there
set_false_path -to [get_ports scan_out*]

# scan_in reaches only the scan data inputs of the chains' first elements (a flop, or a lockup latch ahead of one),
# inside the partitions and at the top, and with scan_en held low each of those flops takes its functional input: the
# equivalence of the final netlists with the RTL, proved with scan_en at 0, shows that no scan input reaches a
# register then. Shift, the one mode in which a chain takes scan_in, times these paths at the shift rate.
set_false_path -from [get_ports scan_in*]

# the partitions' segments meet only in shift: with scan_en held low the next segment's first flop takes its
# functional input, so a partition's scan output carries no data in this mode (the equivalence of the final netlist
# with the RTL, proved with scan_en at 0, shows that no scan input reaches a register then). The hop keeps the scan
# enable's bound, because a segment may continue on another clock's registers.
set_max_delay -ignore_clock_latency 16.0 -through [get_pins u_band*/scan_out*]
# hold on the hop matters only in shift, where the shift mode times it
set_false_path -hold -through [get_pins u_band*/scan_out*]
