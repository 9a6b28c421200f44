# The tile's flow settings with the top's routing layer, which the tile must not reach.
export DESIGN_NAME = ulsc_tile
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
