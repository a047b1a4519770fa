# Spare cell groups

# Cells of one group: kind, master, count
# Every kind is a regular-Vt cell of a size that the flow itself maps to.
set spare_mix {
  {inv INVx1_ASAP7_75t_R 2}
  {nand NAND2x1_ASAP7_75t_R 2}
  {nor NOR2x1_ASAP7_75t_R 2}
  {aoi AOI21x1_ASAP7_75t_R 1}
  {oai OAI21x1_ASAP7_75t_R 1}
  {mux AO22x1_ASAP7_75t_R 1}
  {xor XOR2x1_ASAP7_75t_R 1}
  {buf BUFx4f_ASAP7_75t_R 1}
  {flop SDFHx1_ASAP7_75t_R 1}
}

# Tie cells of one group
# Each group ties its inputs to two cells of its own, so that no tie net spans two groups.
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_ties 2

# Plan of the groups (make spares-plan writes flow/spare_groups.tcl)
set spare_area_per_group 500
set spare_least_area 40

# Limits that the floorplan check holds the placed groups to
# A cell may land this far from its group's planned point once legalized, and no logic cell may be
# farther than the distance limit from its nearest group.
set spare_place_tolerance 8.0
set spare_distance_limit 50.0

# Clock leaf of the core reset synchronizer
# The early arrivals that the stage compares are the fast corner's, the earliest of the corners. The
# synchronizer's is aimed this far after their median, about 8 ps at SS, which keeps the hand-off
# model of core_rst_n within the insertion spread with a few picoseconds to spare at both corners.
set sync_early_offset 4.5
set sync_leaf_distance 60.0
