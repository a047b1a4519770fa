# Pin placement

# Return the ports of a bus in bit order, or single ports
proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  set names [lmap port $ports { get_name $port }]
  lsort -dictionary $names
}

# Return a list with an item put into its middle
proc in_middle {names item} {
  set half [expr {[llength $names] / 2}]
  concat [lrange $names 0 $half-1] [list $item] [lrange $names $half end]
}

# Spread a group of pins in order along a stretch of one edge, alternating between two layers
proc pin_group {edge low high names} {
  global west_layers north_south_layers east_layers die_top die_right
  set layers [dict get [dict create left $west_layers right $east_layers top $north_south_layers bottom $north_south_layers] $edge]
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      left { set location [list 0 $along] }
      right { set location [list $die_right $along] }
      top { set location [list $along $die_top] }
      bottom { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
    incr index
  }
}

set die_top [expr {$core_height + 2 * $core_margin}]
set die_right [expr {$core_width + 2 * $core_margin}]
set middle [expr {$die_top / 2}]
set gap 2.0

# Die ports, west edge
# Die A takes the upper half and die B the lower half, each clock in the middle of its lanes. The
# receive lanes face the middle of the core, where their FIFOs meet the packers, and the transmit
# lanes the outer ends beside the frame assemblers that drain into them.
set west_low [expr {$core_margin + $edge_strip}]
set west_high [expr {$die_top - $core_margin - $edge_strip}]
set quarter_a [expr {($west_high + $middle) / 2}]
set quarter_b [expr {($west_low + $middle) / 2}]
pin_group left [expr {$quarter_a + $gap}] $west_high \
  [in_middle [concat [bus_ports txa_data*] txa_frame] txa_clk]
pin_group left [expr {$middle + $gap}] [expr {$quarter_a - $gap}] \
  [in_middle [concat [bus_ports rxa_data*] rxa_frame] rxa_clk]
pin_group left [expr {$quarter_b + $gap}] [expr {$middle - $gap}] \
  [in_middle [concat [bus_ports rxb_data*] rxb_frame] rxb_clk]
pin_group left $west_low [expr {$quarter_b - $gap}] \
  [in_middle [concat [bus_ports txb_data*] txb_frame] txb_clk]

# Adapter ports, north and south edges
# Each adapter's input bus takes the west half of its edge and its output bus the east half, with
# out_ready in the middle of the output bits that its clock gates hold.
set edge_middle [expr {$die_right / 2}]
foreach {adapter edge} {adpa top adpb bottom} {
  pin_group $edge [expr {$core_margin + 1}] [expr {$edge_middle - $gap / 2}] \
    [concat [bus_ports ${adapter}_in_flit*] ${adapter}_in_valid ${adapter}_in_ready]
  pin_group $edge [expr {$edge_middle + $gap / 2}] [expr {$die_right - $core_margin - 1}] \
    [concat [in_middle [bus_ports ${adapter}_out_flit*] ${adapter}_out_ready] ${adapter}_out_valid]
}

# Core clock, resets and test, east edge
# The core clock enters in the middle of the east edge, where its tree starts.
set east_names [concat [bus_ports scan_in*] scan_clk scan_en scan_mode core_rst_n rxa_rst_n rxb_rst_n]
set east_names [in_middle $east_names core_clk]
set east_names [concat $east_names [bus_ports scan_out*]]
pin_group right [expr {$middle - 40}] [expr {$middle + 40}] $east_names
