# ============================================================================
# global_route.tcl    Routing capacity per layer for the routing stage
# ============================================================================

# Metal2 and Metal3 keep more room than the layers above, because a crowded
# Metal2 slows detailed routing most. Placement keeps the flat adjustment
# of the floorplan, so these apply from global routing on.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
