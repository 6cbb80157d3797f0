# scan_out carries the segments only while shifting; in this mode the tester does not observe it
set_false_path -to [get_ports scan_out*]
