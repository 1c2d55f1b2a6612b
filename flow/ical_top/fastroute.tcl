# ============================================================================
# fastroute.tcl   Global routing layers and capacity reserve of the top
# ============================================================================
# The platform keeps a quarter of every layer's tracks for the detailed
# router. Over the spine that left about fifty gcell edges over the reduced
# capacity, each with free tracks, so the top keeps a fifth.

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_ROUTE_RESERVE)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
