set CORE_UTILIZATION 0.52
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7        ;# one layer above the tile's limit
