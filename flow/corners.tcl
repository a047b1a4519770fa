# Corners and reports of the back-end stages

# Read the kit's views at the slow and the fast corner
# The macro has a typical view only, so the same Liberty serves both corners.
proc read_corners {} {
  global tech_lef cell_lefs macro_lef slow_libs fast_libs thread_count
  set_thread_count $thread_count
  define_corners slow fast
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $macro_lef
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
}

# Time the design with propagated clocks and the port budgets of the built tree
proc set_tree_timing {} {
  global clock_wire_layer
  set ::clock_tree_built 1
  set_timing_views
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
}

# Read the constraints again once the wires are known
# Each adapter budget counts from the register whose clock arrival is nearest the mean when the SDC
# is read. Chosen before the wires were known, that register was up to 8 ps early at SS, which hid
# setup misses of the adapter inputs that sign-off found.
proc reread_constraints {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and hand them to the timer through a SPEF file
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  reread_constraints
}

# Return the mean place of some pins, in um
proc pin_center {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]
}

# Return the nets from an input port through the buffers behind it
proc port_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  while {[llength $nets] < 4} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
    set net [[[lindex $loads 0] findITerm Y] getNet]
    lappend nets $net
  }
  return $nets
}

# Return the cells that a net drives
proc net_loads {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend cells [$iterm getInst] }
  }
  lsort -unique $cells
}

# Return the cells from a clock port to its clock mux: its buffers, then the mux
proc clock_entry {port} {
  set nets [port_nets $port]
  set cells {}
  foreach net [lrange $nets 1 end] { lappend cells [[$net getFirstOutput] getInst] }
  set loads [net_loads [lindex $nets end]]
  if {[llength $loads] != 1} { error "clock: $port reaches [llength $loads] cells behind its buffers" }
  lappend cells [lindex $loads 0]
}

# Take the repair settings of the tool at hand, if the build names a hook
proc source_repair_hook {} {
  if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    uplevel #0 [list source $::env(REPAIR_HOOK)]
  }
}

# Keep the transmit lanes out of repair
# The layout tool's timer gives the branch that the lanes and the forwarded clock share almost no
# reconvergence credit, where sign-off's timer gives all of it, and repair would rebuild the lanes for
# a miss that is not there. Their window is set by the branch and clock_forward, and the lanes check
# times it at each corner with the open timer.
proc cut_transmit_lanes {} {
  set_false_path -to [get_ports {txa_data[*] txa_frame txb_data[*] txb_frame}]
}

# Return the earliest and latest arrival at a pin from one clock edge, over the edges given
# The source is the head of a line of report_arrival, such as {(core_clk ^)}.
proc pin_arrival {pin scene source {edges {r f}}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set times {}
  foreach line [split $text \n] {
    if {[string first $source $line] != 0} continue
    foreach edge $edges {
      if {[regexp "\\m$edge (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
        lappend times $early $late
      }
    }
  }
  if {![llength $times]} { return {} }
  set early [tcl::mathfunc::min {*}[lmap {early late} $times { set early }]]
  set late [tcl::mathfunc::max {*}[lmap {early late} $times { set late }]]
  list $early $late
}

proc mean_arrival {pin scene source {edges {r f}}} {
  set times [pin_arrival $pin $scene $source $edges]
  if {![llength $times]} { return {} }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Return the clock arrival at every rising-edge register of a clock, macros left out
proc register_arrivals {clock scene} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} continue
    set time [mean_arrival $pin $scene "($clock ^)" r]
    if {$time ne ""} { dict set found [get_full_name $pin] $time }
  }
  return $found
}

# Return the worst slack, the total negative slack and the failing ends of one corner
proc corner_slack {scene side} {
  set ends [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach end $ends { set total [expr {$total + [get_property $end slack]}] }
  set worst [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  list $slack $total [llength $ends]
}

# Write the stage's timing summary, clock figures and lane offsets
proc report_stage {stage out_dir} {
  set summary [report_file $out_dir/timing.rpt]

  # Slack by corner, the transmit lanes apart
  cut_transmit_lanes
  puts $summary "$stage: slack leaves out the transmit lanes, whose window the lanes check times"
  foreach scene {slow fast} {
    lassign [corner_slack $scene max] worst total count
    puts $summary [format "%s %-4s setup: worst %7.1f ps, total %9.1f ps, %d ends failing" $stage $scene $worst $total $count]
    lassign [corner_slack $scene min] worst total count
    puts $summary [format "%s %-4s hold:  worst %7.1f ps, total %9.1f ps, %d ends failing" $stage $scene $worst $total $count]
  }

  # Register clock arrivals by clock and corner
  set port_pins {}
  foreach pin [get_fanout -from [get_ports {adpa_in_* adpa_out_ready adpb_in_* adpb_out_ready}] -endpoints_only] {
    lappend port_pins [get_full_name [$pin instance]]/CLK
  }
  foreach pin [get_fanin -to [get_ports {adpa_out_* adpa_in_ready adpb_out_* adpb_in_ready}] -startpoints_only] {
    lappend port_pins [get_full_name $pin]
  }
  foreach clock {core_clk rxa_clk rxb_clk} {
    foreach scene {slow fast} {
      set times [register_arrivals $clock $scene]
      if {![dict size $times]} {
        puts $summary "$stage $clock $scene: no propagated arrivals"
        continue
      }
      set values [dict values $times]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $summary [format "%s %-8s %-4s: %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $stage $clock $scene [llength $values] $least $most $mean [expr {$most - $least}]]
      if {$clock eq "core_clk"} {
        set off 0.0
        foreach pin [lsort -unique $port_pins] {
          if {[dict exists $times $pin]} { set off [expr {max($off, abs([dict get $times $pin] - $mean))}] }
        }
        puts $summary [format "%s %-8s %-4s: adapter registers within %.1f ps of the mean" $stage $clock $scene $off]
      }
    }
  }

  # Receive lanes against the capture clock
  # A lane's offset is its pin-to-capture data delay less the clock's arrival at the capture register.
  foreach die {a b} {
    foreach scene {slow fast} {
      set offsets [receive_offsets $die $scene]
      set values [dict values $offsets]
      puts $summary [format "%s rx%s lanes %-4s: offset %6.1f to %6.1f ps over %d lanes" \
        $stage $die $scene [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }

  # Transmit lanes against the forwarded clock's falling edge at the pins
  foreach die {a b} {
    foreach scene {slow fast} {
      set offsets [transmit_offsets $die $scene]
      set values [dict values $offsets]
      puts $summary [format "%s tx%s lanes %-4s: offset %6.1f to %6.1f ps over %d lanes" \
        $stage $die $scene [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[llength $values] / 2}]]
    }
  }

  # Threshold mix, fillers and taps apart
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { dict incr counts $tag }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  foreach tag {R L SL} {
    puts $summary [format "%s %-3s %7d cells %5.1f%%" $stage $tag [dict get $counts $tag] \
      [expr {100.0 * [dict get $counts $tag] / $cells}]]
  }
  close $summary

  # Paths and the design's size
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -scenes slow > $out_dir/setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -scenes fast > $out_dir/hold.rpt
  report_checks -path_delay max -group_path_count 1000 -format end > $out_dir/setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.rpt
  report_design_area > $out_dir/area.rpt
  report_cell_usage > $out_dir/cells.rpt
  puts [read [set channel [open $out_dir/timing.rpt]]][close $channel]
}

# Return each receive lane's offset at one corner
# Only the paths from the lane's own pin count. The capture flop's D pin is also reached from the
# receive domain's reset register through the lane's reset gate, and that path, about 160 ps later
# at SS, had been taken as the lane's late arrival.
proc receive_offsets {die scene} {
  set found {}
  foreach port [get_ports "rx${die}_data\[*\] rx${die}_frame"] {
    foreach end [get_fanout -from $port -endpoints_only] {
      set clock_pin [get_pins -quiet [get_full_name [$end instance]]/CLK]
      if {![llength $clock_pin]} continue
      set clock [mean_arrival $clock_pin $scene "(rx${die}_clk ^)" r]
      set early [find_timing_paths -from $port -to $end -path_delay min -scenes $scene]
      set late [find_timing_paths -from $port -to $end -path_delay max -scenes $scene]
      if {![llength $early] || ![llength $late] || $clock eq ""} continue

      # Take off the input delays, 220 ps early and 520 ps late
      set delay [expr {([get_property [lindex $early 0] arrival] - 220.0 + [get_property [lindex $late 0] arrival] - 520.0) / 2.0}]
      dict set found [get_full_name $port] [expr {$delay - $clock}]
    }
  }
  return $found
}

# Return each transmit lane's offset from the forwarded clock's falling edge at one corner
# The lane's late arrival is kept under its name and the early one under NAME/early.
proc transmit_offsets {die scene} {
  set clock [get_clocks tx${die}_clk]
  set edge [mean_arrival [get_ports tx${die}_clk] $scene "(tx${die}_clk v)" f]
  set found {}
  if {$edge eq ""} { return $found }
  set edge [expr {$edge - [get_property $clock period]}]
  foreach port [get_ports "tx${die}_data\[*\] tx${die}_frame"] {
    set times [pin_arrival $port $scene "(core_clk ^)"]
    if {![llength $times]} continue
    dict set found [get_full_name $port] [expr {[lindex $times 1] - $edge}]
    dict set found [get_full_name $port]/early [expr {[lindex $times 0] - $edge}]
  }
  return $found
}
