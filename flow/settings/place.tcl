# Placement settings

set place_density 0.60
set routing_layers M2-M7
set clock_layers M4-M7
set core_chains 14

# Clock insertion before the tree
# The receive trees are planned at 200 ps. The clock_forward cells give 81 ps at SS into 10 fF.
set receive_insertion 200
set forward_latency 81
