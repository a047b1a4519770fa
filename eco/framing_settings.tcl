# Receive front framing ECO settings

# Spare that takes the change in each front's group
set framing_spare_kind mux0
set framing_spare_master AO22x1_ASAP7_75t_R

# Buffer in front of the wire back to the count's multiplexers
# The framing logic lies 25 to 50 um east of the receive groups, farther than a spare gate drives
# at SS (section "Spare cells" of the specification).
set framing_buffer_kind buf0
set framing_buffer_master BUFx4f_ASAP7_75t_R

# Layers that the changed nets may use
# M2 to M4 reach the cells' pins from the spare group and the logic beside the macro arrays; every
# layer above keeps release 1.2's wires.
set framing_route_layers M2-M4
