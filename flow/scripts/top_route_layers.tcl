# GLOBAL ROUTING LAYERS
# The global router blocks the top routing layer over a macro whose obstructions reach the
# layer below it, and copies those obstructions up. The tile's M6 obstructions span its width
# every 0.192 um, so with M7 on top no vertical track was left over any tile, and every wire
# that crossed a tile overflowed M3 (36,727 in all). The router is given M8 as its top layer
# with no capacity, so that M7 stays open over the tiles and nothing is routed on M8. The
# detailed router is held to M7 again by the hook before it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
