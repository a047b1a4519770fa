# Final stage settings

# Fillers
# Plain fillers only, so no decap metal lands beside the routed wires. Each threshold's rows need
# fillers of their own implant.
set fill_cells {}
foreach tag {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Hand-off views
set view_corners {slow fast}
