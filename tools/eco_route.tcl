# Route settings of the layout tool for a metal-only ECO

# Route the changed nets without timing and without the antenna cure
# With timing on, the router's antenna cure may put in repeaters, and a metal-only change adds no
# cell. The ECO's nets stay short, and sign-off judges antennas on the final layout.
proc eco_detailed_route {args} {
  detailed_route {*}$args -no_timing -skip_antennas
}
