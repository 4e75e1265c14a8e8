# =============================================================================
# fastroute.tcl
# Global routing layers and capacity of the top
# =============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the cells' pin access, so the global router books it
# lightly and leaves the long runs to Metal3 and above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
