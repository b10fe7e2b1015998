# ============================================================================
# fastroute.tcl: global routing resources of the top
# ============================================================================

# The top's wires are long runs through channels and over the partitions, on
# layers that hold few pins, so the upper layers keep more of their tracks
# than the platform's flat 25% reserve allows. M2 keeps that reserve for the
# pins of the channels' cells.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
