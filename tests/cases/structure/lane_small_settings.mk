# Settings of the small lane case
export CORE_AREA         = 1 1 59 79
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
