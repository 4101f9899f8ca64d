# ==============================================================================
# route.tcl
# Global routing layers and capacity
# ==============================================================================

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------
# The stock 0.25 on every layer left overflow where traffic between the arms
# turns round the inner corner, mostly on the vertical layers (run 04). The
# upper layers carry those long nets and have room to spare, so they give up
# less capacity, while M2 keeps more for pin access under the followpin rails.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
