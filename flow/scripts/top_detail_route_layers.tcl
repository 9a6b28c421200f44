# DETAILED ROUTING LAYERS
# Global routing ran with M8 as an empty top layer. Detailed routing stops at M7 again, since
# M8 and M9 carry only the power grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
