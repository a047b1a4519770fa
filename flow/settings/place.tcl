# Placement settings

set place_density 0.60
set routing_layers M2-M7
set clock_layers M4-M7
set core_chains 14

# Clock insertion before the tree
# The receive trees are planned at 200 ps. The clock_forward cells give about 72 ps at SS into 10 fF.
set receive_insertion 200
set forward_latency 72

# Buffer on each input that buffer_ports leaves alone
# A clock input's buffer adds to the whole tree's insertion, and every 20 ps of insertion costs the
# adapter ports about 2 ps of derate on each side of their window, so clocks get a fast one.
set port_buffer BUFx4_ASAP7_75t_R
set clock_ports {core_clk rxa_clk rxb_clk scan_clk}
set clock_port_buffer BUFx6f_ASAP7_75t_SL
