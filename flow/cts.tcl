# Clock trees

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/common.tcl
source flow/corners.tcl
set out_dir $backend_dir/cts
file mkdir $out_dir

read_corners
read_db $place_db
set_timing_views
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move each clock mux and its port buffer beside the clock pin
# The placer pulls the muxes toward the middle, between the functional and the scan clock pins. Each
# tree must start at its own functional pin, so the buffer and the mux stand just inside the edge there.
foreach port {core_clk rxa_clk rxb_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set inset [expr {round($clock_cell_inset * $dbu)}]
  set right [expr {$pin_x > ([$core xMin] + [$core xMax]) / 2}]
  set x [expr {$right ? [$core xMax] - $inset : [$core xMin] + $inset}]
  foreach cell [clock_entry $port] {
    set width [[$cell getMaster] getWidth]
    if {$right} { set x [expr {$x - $width}] }
    $cell setLocation $x $pin_y
    $cell setPlacementStatus PLACED
    if {!$right} { set x [expr {$x + $width}] }
    puts "cts: [$cell getName] ([[$cell getMaster] getName]) moved beside $port"
  }
}

# Repeat the test inputs of each clock mux
# The flow's constraints hold scan_clk and scan_mode low, so repair never sees the slew of the nets
# that carry them, and the inverted scan_mode, across the core to the muxes at the west edge. Each
# such net is driven by a strong buffer beside its driver, and on it every mux gets a buffer beside
# it and one halfway from that source.
set test_nets {}
foreach clock {core_clk rxa_clk rxb_clk} {
  set clock_net [lindex [port_nets $clock] end]
  foreach iterm [[lindex [clock_entry $clock] end] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $clock_net} { lappend test_nets [$iterm getNet] }
  }
}
foreach net [lsort -unique $test_nets] {
  lassign [[[$net getFirstOutput] getInst] getLocation] source_x source_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [sta::db_to_sta_pin $iterm] }
  }
  set_dont_touch [insert_buffer -buffer_cell $scan_source_buffer -load_pins $loads \
    -location [list [expr {$source_x / double($dbu)}] [expr {$source_y / double($dbu)}]] \
    -buffer_name scan_source -net_name scan_sourced]
}
foreach clock {core_clk rxa_clk rxb_clk} {
  set mux [lindex [clock_entry $clock] end]
  set clock_net [lindex [port_nets $clock] end]
  set test_pins [dict create]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq $clock_net} continue
    dict lappend test_pins [$iterm getNet] [sta::db_to_sta_pin $iterm]
  }
  lassign [$mux getLocation] mux_x mux_y
  dict for {net pins} $test_pins {
    lassign [[[$net getFirstOutput] getInst] getLocation] source_x source_y
    set near [insert_buffer -buffer_cell $scan_clock_buffer -load_pins $pins \
      -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
      -buffer_name scan_repeater -net_name scan_repeated]
    set half [insert_buffer -buffer_cell $scan_clock_buffer \
      -load_pins [get_pins -of_objects $near -filter "direction == input"] \
      -location [list [expr {($mux_x + $source_x) / 2.0 / $dbu}] [expr {($mux_y + $source_y) / 2.0 / $dbu}]] \
      -buffer_name scan_repeater -net_name scan_repeated]
    set_dont_touch $near
    set_dont_touch $half
  }
  puts "cts: [dict size $test_pins] test input nets of [$mux getName] repeated"
}

# Move each clock_forward beside its pin
# The forwarded clock is matched to the lanes with no wire to speak of after clock_forward, so its
# three cells stand at the pin, as the lanes' inverters do.
foreach die {a b} {
  set bterm [$block findBTerm tx${die}_clk]
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[[$block getCoreArea] xMin] + round($clock_cell_inset * $dbu)}]
  foreach cell {u_invert u_delay u_drive} {
    set inst [$block findInst u_tx${die}_forward.$cell]
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
  }
  puts "cts: clock_forward of die $die moved beside tx${die}_clk"
}
detailed_placement

# Take the macro clock pins off the net before the tree
# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers
# that feed them, which costs hundreds of hold buffers. They join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clocks $iterm
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Drive each forwarded clock pin from clock_forward itself
# clock_forward is matched to the transmit registers' clock-to-output with its own cell on the pin. The
# port buffer from placement would make the forwarded clock about 45 ps late at SS.
foreach die {a b} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_ports tx${die}_clk]] -filter "direction == output"]
  set cell [$driver instance]
  set name [get_full_name $cell]
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    remove_buffers [list $name]
    puts "cts: port buffer $name removed from tx${die}_clk"
  }
}

# Drive each transmit lane from its register's inverter alone
# The lanes must leave within 60 ps of the forwarded clock, and a buffer on some lanes and not on
# others spends most of that.
set transmit_lanes [get_ports {txa_data[*] txa_frame txb_data[*] txb_frame}]
set lane_buffers {}
foreach pin [get_fanin -to $transmit_lanes -only_cells] {
  if {[get_full_name $pin] eq ""} continue
  set cells [get_lib_cells -quiet -of_objects $pin]
  if {[llength $cells] && [get_property $cells is_buffer]} { lappend lane_buffers [get_full_name $pin] }
}
if {[llength $lane_buffers]} { remove_buffers $lane_buffers }
puts "cts: [llength $lane_buffers] buffers removed from the transmit lanes"

# Hang each die port's transmit registers and clock_forward on one branch
# The branch net is left out of the tree, so every register and clock_forward of the port sees the
# same buffer. The tree balances the branch's input like any sink.
set skip_nets {}
foreach port {core_clk rxa_clk rxb_clk scan_clk} {
  foreach net [port_nets $port] { lappend skip_nets [$net getName] }
}
foreach die {a b} {
  set lanes [get_ports "tx${die}_data\[*\] tx${die}_frame"]
  set pins [get_fanin -to $lanes -startpoints_only]
  lappend pins [get_pins u_tx${die}_forward.u_invert/A]
  set branch [insert_buffer -buffer_cell $branch_buffer -load_pins $pins -location [pin_center $pins] \
    -buffer_name tx${die}_branch -net_name tx${die}_branch_clk]
  lappend skip_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $branch -filter "direction == output"]]]
  set_dont_touch [get_cells u_tx${die}_forward.*]
  puts "cts: [expr {[llength $pins] - 1}] transmit registers and clock_forward of die $die on one branch"
}

# Hang each adapter output bank on its gate by one level of buffers
# The ready's budget ends at the gate's clock pin. A tree behind the gate would put that pin ahead of
# the bank's registers by several levels, so the bank gets one level of buffers, each driving the
# registers of one stretch of the edge, and the tree is built only up to the gate.
foreach inst [$block getInsts] {
  if {![regexp $port_gate_pattern [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster $port_gate_cell]
  set gated [[$inst findITerm GCLK] getNet]
  lappend skip_nets [$gated getName]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x [sta::db_to_sta_pin $iterm]]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($port_gate_fanout)))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set pins [lmap sink [lrange $sinks $first [expr {$first + $size - 1}]] { lindex $sink 1 }]
    set buffer [insert_buffer -buffer_cell $port_gate_buffer -load_pins $pins -location [pin_center $pins] \
      -buffer_name bank_clock -net_name bank_clock]
    lappend skip_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
  puts "cts: [$inst getName] drives [llength $sinks] registers through $groups buffers"
}
set_cts_config -skip_nets $skip_nets
detailed_placement

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $core_tree_skew \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter
report_cts -out_file $out_dir/cts.rpt

# Join each macro clock pin to the register tree
# Each macro takes a buffer of its own on the net that feeds the leaf of the register nearest its pin,
# one of the slot's channel registers, so it is clocked with that leaf. Its 25 fF clock pin on the
# leaf itself would make the leaf's registers late.
set leaves {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  lappend leaves [list $x $y [$iterm getNet]]
}
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found macro_x macro_y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set feed $best
  foreach driver [$best getITerms] {
    set input [[$driver getInst] findITerm A]
    if {[$driver isOutputSignal] && $input ne "NULL"} {
      set feed [$input getNet]
      break
    }
  }
  $iterm connect $feed
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
    -location [list [expr {$macro_x / double($dbu)}] [expr {$macro_y / double($dbu)}]] \
    -buffer_name macro_clock -net_name macro_clock
  puts "cts: [[$iterm getInst] getName] clk on its own buffer from [$feed getName]"
}
detailed_placement

# Read the constraints again with the tree built
# The adapter budgets count from the mean clock arrival at the registers, which the tree sets.
set_tree_timing
estimate_parasitics -placement

# Lengthen each receive tree toward its planned insertion
# The capture registers' input delays assume it. Each step adds the largest delay cell that does not
# pass the plan by more than half the smallest cell.
foreach clock {rxa_clk rxb_clk} {
  set mux [lindex [clock_entry $clock] end]
  set root [[$mux findITerm Y] getNet]
  for {set count 0} {$count < 4} {incr count} {
    set times [dict values [register_arrivals $clock slow]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "cts: %s insertion %.1f ps at SS" $clock $mean]
    set chosen ""
    foreach {cell delays} $delay_cells {
      if {[lindex $delays 0] <= $receive_insertion - $mean + [lindex $delay_cells end 0] / 2.0} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} break
    set delay [insert_buffer -buffer_cell $chosen -net [$root getName] \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed]
    set_dont_touch $delay
    estimate_parasitics -placement
  }
}

# Fix the transmit lanes' cells
# Every lane is the same register and inverter, and repair leaves them as they are.
foreach flop [get_fanin -to $transmit_lanes -startpoints_only] {
  replace_cell [$flop instance] $lane_flop
  set_dont_touch [$flop instance]
}
foreach port $transmit_lanes {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  replace_cell [$driver instance] $lane_inverter
  set_dont_touch [$driver instance]
}
cut_transmit_lanes

# Put each receive lane's port buffer and reset gate beside its pin
# Placement pushed these cells out of the receive strip, which keeps to its group, up to 35 um from
# their pins, and the detour set each lane's data delay differently after routing. Each lane gets the
# same buffer and gate in a row at its pin, in the strip's group, fixed before the padding is measured
# through them.
set lanes 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx([ab])_(data|frame)} [$bterm getName] -> die]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [[$block getCoreArea] xMin]
  set net [$bterm getNet]
  foreach {kind master} [list buffer $receive_port_buffer gate $receive_lane_gate] {
    set loads [net_loads $net]
    if {[llength $loads] != 1} { error "cts: [$bterm getName] reaches [llength $loads] cells at its $kind" }
    set cell [lindex $loads 0]
    set family [regsub {x[0-9a-z]+_ASAP7_75t_[A-Z]+$} [[$cell getMaster] getName] ""]
    if {$family ne [regsub {x[0-9a-z]+_ASAP7_75t_[A-Z]+$} $master ""]} {
      error "cts: [$bterm getName] has [[$cell getMaster] getName] as its $kind"
    }
    $cell swapMaster [[ord::get_db] findMaster $master]
    $cell setLocation $x [expr {$y - [[$cell getMaster] getHeight] / 2}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    if {[$cell getGroup] eq "NULL"} { [$block findGroup receive_$die] addInst $cell }
    set x [expr {$x + [[$cell getMaster] getWidth]}]
    set net [[$cell findITerm Y] getNet]
  }
  incr lanes
}
detailed_placement
estimate_parasitics -placement
puts "cts: port buffer and reset gate of $lanes receive lanes put beside their pins"

# Pad the receive lanes toward the receive tree's insertion
# The delay cells are 2.0 times slower at SS than at FF, and the receive tree 1.65 times, so a lane
# that matches the tree at one corner misses it at the other. Each round adds to a lane the largest cell
# that brings its worse corner nearer to lane_center, which ends with the two corners about equally
# far off.
set lane_pins {}
foreach die {a b} {
  foreach port [get_ports "rx${die}_data\[*\] rx${die}_frame"] {
    dict set lane_pins [get_full_name $port] [list $die [get_fanout -from $port -endpoints_only]]
  }
}
set padded 0
for {set round 1} {$round <= $lane_rounds} {incr round} {
  foreach die {a b} {
    foreach scene {slow fast} { set offsets($die,$scene) [receive_offsets $die $scene] }
  }
  set added 0
  dict for {port entry} $lane_pins {
    lassign $entry die end
    set slow [dict get $offsets($die,slow) $port]
    set fast [dict get $offsets($die,fast) $port]
    set now [expr {max(abs($slow - $lane_center), abs($fast - $lane_center))}]
    foreach {cell delays} $delay_cells {
      lassign $delays slow_delay fast_delay
      if {max(abs($slow + $slow_delay - $lane_center), abs($fast + $fast_delay - $lane_center)) < $now} {
        set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [list $end] \
          -buffer_name lane_pad -net_name lane_pad]
        incr added
        break
      }
    }
  }
  estimate_parasitics -placement
  puts "cts: round $round of lane padding added $added delay cells"
  incr padded $added
  if {!$added} break
}
puts "cts: $padded delay cells on the receive lanes"
detailed_placement
estimate_parasitics -placement

# Repair the limits and setup at both corners
source_repair_hook
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Check the placement and report
check_placement -verbose
report_clock_skew -clock {core_clk rxa_clk rxb_clk} > $out_dir/skew.rpt
report_clock_latency -clock {core_clk rxa_clk rxb_clk} >> $out_dir/skew.rpt
report_stage cts $out_dir

# Save the stage
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
