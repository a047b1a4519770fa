# Repair settings of the layout tool

# Spend area on speed
# The core starts at 62% and the repair stops where 1% of period costs 2% of area; here area is
# cheap, so it may go on to 20%. Ends that can meet are closed even while the transmit lanes miss.
set_opt_config -area_per_period 20 -close_reachable 1
