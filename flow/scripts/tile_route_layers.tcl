# ROUTING RESOURCES
# The platform holds back 25% of every layer from the global router, which left gcells over
# capacity where the engine's read data leave the macro columns. The router asked for 19% at
# most.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
