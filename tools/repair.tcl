# Repair settings of the layout tool

# Spend area on speed
# The core starts at 62% and the repair stops where 1% of period costs 2% of area; here area is
# cheap, so it may go on to 20%. Ends that can meet are closed even while the transmit lanes miss.
set_opt_config -area_per_period 20 -close_reachable 1

# Close the last picoseconds in the ECO
# The routed design's ECO aims 2 ps past zero. It stopped short of that where 1% of the period cost
# 20% of area, and again at 60% with a hundredth of a picosecond to go. Its changes are a few hundred
# cells, so there it may spend up to 100%, the most that the tool takes.
if {[info exists ::repair_round] && $::repair_round eq "eco"} {
  set_opt_config -area_per_period 100
}

# Finish setup repair a few cells at a time
# Where the ECO's repair stops with ends a tenth of a picosecond short, a pass that times each
# change on its own closes them.
proc finish_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}
