# Floorplan settings

# Core
# The core is sized from the scan netlist's cells and the macros. Lengths in um.
set utilization 0.62
set aspect_ratio 1.25
set core_margin 2.16

# Strips and macro channels
set west_strip 15.12
set edge_strip 15.12
set macro_channel 12.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set channel_mouth_depth 15.0
set tap_distance 20

# Pins
set west_layers {M4 M6}
set north_south_layers {M5 M7}
set east_layers {M4 M6}
