# =============================================================================
# route_layers.tcl  Routing layers and global route capacity
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25


# No cell or macro pin lies on M6, so the detailed router needs less reserve
# there for pin access. With the full derating, single tracks were short at
# the macros' pin edges, where M6 is the only horizontal layer over a macro.
set_global_routing_layer_adjustment M6 0.15
