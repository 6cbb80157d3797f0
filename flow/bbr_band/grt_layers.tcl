# TopMetal1 has a track every 2.28 um but a wire beside a via needs 3.21 um (GRT-0088), and the nets that cross the
# banks have only it and Metal5's gaps between the bank straps: its capacity is taken at two thirds. Every session
# that routes globally, incremental routing in the antenna repair included, sets it again.
set_global_routing_layer_adjustment TopMetal1 0.35
