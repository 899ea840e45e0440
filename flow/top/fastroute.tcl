# ==============================================================================
# fastroute.tcl : routing layers and capacity for global route
# ==============================================================================

# The platform reserves 25% of every layer. Usage is under 4% on average, but
# the spine at each engine column holds the engines' pin rows, the spine taps
# and the engine clock buffer, and overflowed there (GRT-0116), so less is
# reserved.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The repair after global route keeps a setup margin (config.mk,
# TOP_SETUP_REPAIR_MARGIN); the flow reads it when it repairs, after this hook.
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_SETUP_REPAIR_MARGIN)
