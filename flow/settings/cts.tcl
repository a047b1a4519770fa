# Clock tree settings

# Inputs and outputs
# PLACE_DB and BACKEND_DIR let a working copy of the placement stand in for build/place.
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "build/place/place.odb"}]
set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build"}]
if {[info exists ::env(THREADS)]} { set thread_count $::env(THREADS) }

# Fast corner libraries
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# Clock muxes and clock_forward cells, in um inside the core's edge
set clock_cell_inset 2.0

# Sources and repeaters on the clock muxes' test inputs
set scan_source_buffer BUFx12f_ASAP7_75t_SL
set scan_clock_buffer BUFx6f_ASAP7_75t_SL

# Core tree
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M7, and M5's 19 ohm/um is
# the better estimate.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set core_skew_limit 60
set core_tree_skew 45
set core_insertion_limit 380
set sink_cluster_size 32
set sink_cluster_diameter 40

# Clock gates behind the adapters' ready inputs
# The pattern takes the database's names, which escape the brackets.
set port_gate_pattern {^u_edge_out_[ab]\.g_out_bank\\?\[[0-9]+\\?\]\.u_gate\.u_icg$}
set port_gate_cell ICGx4_ASAP7_75t_SL
set port_gate_buffer BUFx12_ASAP7_75t_L
set port_gate_fanout 20

# Macro clock pins
set macro_clock_buffer BUFx12_ASAP7_75t_L

# Transmit branches and lanes
set branch_buffer BUFx24_ASAP7_75t_L
# Sign-off's output timing leaves about 29 ps of derate on each side of the window at SS, so the lanes
# must sit within -23 to +9 ps of the forwarded clock's edge there, nominally. With INVx3 they sat at
# -38 to -12 ps. INVx2 here and a BUFx3 in clock_forward put them at about -23 to +5 ps.
set lane_flop SDFHx4_ASAP7_75t_R
set lane_inverter INVx2_ASAP7_75t_R

# Receive trees and lanes
# Delay cells for the receive roots and lanes, each with its delay in ps at SS and FF as placed on a
# lane, largest first. Lanes are padded toward lane_center, a little below the insertion, since
# routing adds more to the data wires at SS than to the tree.
set delay_cells {
  HB4xp67_ASAP7_75t_L {72 36}
  HB2xp67_ASAP7_75t_L {36 18}
  BUFx2_ASAP7_75t_L {20 10}
}
set lane_center -15

# Receive lane port buffer and reset gate, the same cells on every lane
set receive_port_buffer BUFx2_ASAP7_75t_R
set receive_lane_gate AND2x2_ASAP7_75t_R
set lane_rounds 8

# Repair
set setup_margin 5
set hold_margin 5
