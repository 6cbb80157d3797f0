# scan_out carries the chains only while shifting; in this mode the last flop of each chain is not observed there
set_false_path -to [get_ports scan_out*]
