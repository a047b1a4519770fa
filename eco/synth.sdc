# Release counter ECO, synthesis only

# Give the release pulse a short budget
# The pulse comes from the barrier's release register across the block to the counters and the
# answer registers, and the ECO places the new logic around fixed cells. With the full period,
# synthesis ripples the pulse through the increment as a carry; with this budget the pulse only
# selects between the count and the count plus one. The answer and counter registers get a budget
# below the period for the same reason.
set counter_ends [get_cells {u_config.answer_data_q* u_config.releases_q*}]
set_max_delay 250 -from [get_cells {u_barrier.release_valid_q*}] -to $counter_ends
set_max_delay 500 -to $counter_ends
