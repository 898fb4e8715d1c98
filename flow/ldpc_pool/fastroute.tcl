# ==============================================================================
# fastroute.tcl : top routing layers, clock nets off Metal2
# ==============================================================================

# The top's cells sit in channels between the engines, and the 150 um lane
# between u_engine2 and u_engine3 carries both engines' buses past the
# decoded port. With the engines' derating (0.65 on Metal2, 0.50 on Metal3)
# global routing needed 50 extra rounds and detoured nets by millimetres
# around the lane. The top's resources are 8% used, so more of Metal2 to
# Metal4 is given to global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
