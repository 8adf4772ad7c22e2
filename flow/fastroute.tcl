# ------------------------------------------------------------------------------
# fastroute.tcl
# Global-route layers and capacity reserves
# ------------------------------------------------------------------------------

# The data flow runs west to east, so the horizontal layers carry most of the
# demand, and over the staging row, whose macros block M1 to M4, M6 is the
# only horizontal layer left. The reserve is kept on the crowded lower layers
# and cut on M4 to M7, where the router's tracks are wider and less broken by
# pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
