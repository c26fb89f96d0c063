# ----------------------------------------------------------------------
# route.tcl
# Routing layers and capacity ahead of global routing
# ----------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M4 to M7. M8 and M9 belong to the
# level above, and the block's supply pins are its M7 straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

