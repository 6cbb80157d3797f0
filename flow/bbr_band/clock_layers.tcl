# the tree runs the partition's 2.4 mm length, so it is built for Metal5 wires and global routing keeps it on
# Metal4 and above, where the wire delay is a small part of the insertion and tracks the cells across corners
set_wire_rc -clock -layer Metal5
set_routing_layers -clock Metal4-TopMetal1
