# ==============================================================================
# route_global.tcl
# Clock routing layers ahead of global routing
# ==============================================================================

set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
