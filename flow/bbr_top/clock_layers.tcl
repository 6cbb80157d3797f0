# the clock nets cross up to 2.3 mm of the strip, so the tree is built for Metal4 and Metal5 wires and global
# routing keeps it there; the thin lower layers would add about a nanosecond of trunk delay
set_wire_rc -clock -layer Metal5
set_routing_layers -clock Metal4-Metal5
