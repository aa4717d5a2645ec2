export TILE_WIDTH         = 67.5
export TILE_HEIGHT        = 40.5
export KEEPOUT_SIZE       = 8
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
