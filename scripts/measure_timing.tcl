# Clock and lane timing at one corner

source scripts/check_views.tcl
set corner [setting CHECK_CORNER]
set database [setting CHECK_DB]
set table_path [setting CHECK_TABLE]

puts "measure: $corner corner, $database"
read_check_views $corner
set block [read_check_db $database]
read_sdc $func_sdc
source $platform/setRC.tcl

# Time with nominal delays and propagated clocks
# The targets are nominal: the receive budget counts the 5% OCV apart, and skew and insertion are
# properties of the tree. The SDC's derates are therefore removed here.
unset_timing_derate
set_propagated_clock [all_clocks]
set parasitics [check_parasitics $block]
puts "measure: parasitics $parasitics"

file mkdir [file dirname $table_path]
set table [open $table_path.part w]
puts $table "corner $corner"
puts $table "database $database"
puts $table "parasitics $parasitics"

# Clock arrival at every sink of the register clocks
puts $table "begin sinks"
foreach clock {core_clk rxa_clk rxb_clk} {
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    puts $table [format "%s %s %.2f %.2f %s" $clock $kind \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
    incr count
  }
  puts "measure: $clock reaches $count sinks"
}
puts $table "end sinks"

# Delay from each receive pin to its capture register
# The path's first point is the pin itself, so its arrival (the input delay and the drive) is taken off.
proc pin_to_end {port side} {
  set found {}
  foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 16 -endpoint_path_count 1] {
    set points [get_property $path points]
    set first [lindex $points 0]
    set delay [expr {[get_property $path arrival] - [get_property $first arrival]}]
    set end [get_property $path endpoint]
    dict set found [get_full_name $end] [list $delay [get_name [get_property $path endpoint_clock]] $end]
  }
  return $found
}

puts $table "begin receive"
set lanes 0
foreach die {a b} {
  foreach port [get_ports "rx${die}_data\[*\] rx${die}_frame"] {
    set early [pin_to_end $port min]
    set late [pin_to_end $port max]
    if {![dict size $late]} {
      puts $table "rx${die}_clk [get_full_name $port] none"
      continue
    }
    dict for {end entry} $late {
      lassign $entry late_delay clock end_pin
      set early_delay [expr {[dict exists $early $end] ? [lindex [dict get $early $end] 0] : $late_delay}]
      set clock_pin [get_pins -of_objects [$end_pin instance] -filter "is_clock"]
      puts $table [format "%s %s %.2f %.2f %.2f %.2f %s" $clock [get_full_name $port] $early_delay $late_delay \
        [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] $end]
      incr lanes
    }
  }
}
puts $table "end receive"
puts "measure: $lanes receive lanes traced"

# Arrival at each transmit pin against the forwarded clock's falling edge at its own pin
# Both count from the same rising edge of core_clk. The generated clock reports its fall at the pin
# with its own edge time added, which is taken off.
puts $table "begin transmit"
set lanes 0
foreach die {a b} {
  set clock_port [get_ports tx${die}_clk]
  set fall_edge [expr {[lindex [[get_clocks tx${die}_clk] waveform] 1] * 1e12}]
  if {$fall_edge <= 0 || $fall_edge > 10000} { error "measure: tx${die}_clk falls at $fall_edge ps" }
  set clock_early [expr {[get_property $clock_port arrival_min_fall] - $fall_edge}]
  set clock_late [expr {[get_property $clock_port arrival_max_fall] - $fall_edge}]
  foreach port [get_ports "tx${die}_data\[*\] tx${die}_frame"] {
    set early [lmap edge {rise fall} { get_property $port arrival_min_$edge }]
    set late [lmap edge {rise fall} { get_property $port arrival_max_$edge }]
    if {"" in [concat $early $late]} {
      puts $table "tx${die}_clk [get_full_name $port] none"
      continue
    }
    puts $table [format "%s %s %.2f %.2f %.2f %.2f" tx${die}_clk [get_full_name $port] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $clock_early $clock_late]
    incr lanes
  }
}
puts $table "end transmit"
puts "measure: $lanes transmit lanes traced"
close $table
file rename -force $table_path.part $table_path
puts "measure: table written to $table_path"
