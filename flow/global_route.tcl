# Metal2 and Metal3 carry most pin access, so they keep more room than the upper layers.
# Over the macros only Metal5 and TopMetal1 are free, and the read buses of the outer rows cross the inner
# rows there or run along them to the middle gap. A TopMetal1 gcell holds about three tracks, which any
# adjustment rounds down to two, so both layers keep all their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5-TopMetal1 0.0
