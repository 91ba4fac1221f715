# Deliberately broken flow settings for the floorplan check's test: signals allowed on M9, no macro halo
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
