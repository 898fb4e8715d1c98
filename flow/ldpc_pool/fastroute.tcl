# ==============================================================================
# fastroute.tcl : top routing layers, clock nets on the upper metals
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/fastroute.tcl

# Clock nets keep to Metal4 and above, where the tree was built for them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal4-$::env(MAX_ROUTING_LAYER)
