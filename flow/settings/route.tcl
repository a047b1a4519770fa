# Routing settings

# Layers
# Signals and clocks route on M2 to M7, with M1 left to the cells' pins. M8 and M9 carry the grid.
set route_signal_layers M2-M7
set route_clock_layers M4-M7

# Capacity held back from global routing, by layer
# M2 keeps the larger cut for the cells' pins. The layers above carry the wires that leave the macro
# channels' mouths toward the edge strips, where a cut of 25% left overflow on edges that still had
# free tracks.
set route_adjustments {M2 0.25 M3-M7 0.15}

# Overflow allowed into detailed routing
# A few gcells one track over at macro pin edges are left to the detailed router, which cleared 22
# such gcells with no violation; a larger count means real congestion and stops the run.
set overflow_allowed 8

# Gate before detailed routing
# A run whose setup misses by more than this at global route is not worth a detailed route.
set groute_setup_floor -25

# Detailed route
set route_iterations 64
set extraction_rules $platform/rcx_patterns.rules

# ECO margins
# At no margin the setup repair stalled 0.2 ps short on two adapter input ports, so it aims a little
# past zero.
set eco_setup_margin 2
set eco_hold_margin 0

# Picture of the routed block, in um a pixel
set picture_resolution 0.4
