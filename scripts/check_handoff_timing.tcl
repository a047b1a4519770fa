# Port slacks of the hand-off views at one corner

source scripts/check_views.tcl
set views [setting CHECK_VIEWS]
set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set design [setting CHECK_DESIGN]
set sdc [setting CHECK_SDC]
set table_path [setting CHECK_TABLE]

puts "handoff: $design $mode at the $corner corner, constraints $sdc"
read_check_views [dict get {slow ss fast ff} $corner]

# Read the flat block with its parasitics, or the wrapper around the block's model
if {$design eq "flat"} {
  read_verilog $views/$top_design.v
  link_design $top_design
  read_spef $views/${top_design}_$corner.spef
} else {
  set wrapper_dir [setting CHECK_WRAPPER_DIR]
  read_lef $views/$top_design.lef
  read_liberty $views/${top_design}_${mode}_$corner.lib
  read_verilog $wrapper_dir/wrapper.v
  link_design ${top_design}_wrapper

  # Return the model's clock insertion at the slew that reaches its clock pin
  # The wrapper's budgets replace each reference register by this number: the late insertion for
  # setup, the early one for hold.
  proc model_tree_latency {clock side} {
    global wrapper_dir mode corner
    set channel [open $wrapper_dir/clock_tree.txt]
    set lines [split [read $channel] \n]
    close $channel
    set pin [get_pins u_block/$clock]
    set slew [get_property $pin [expr {$side eq "late" ? "slew_max_rise" : "slew_min_rise"}]]
    foreach line $lines {
      if {[lrange $line 0 3] ne [list $mode $corner $clock $side]} continue
      set points [lmap pair [lrange $line 4 end] { split $pair : }]
      set latency [lindex $points 0 1]
      foreach previous [lrange $points 0 end-1] next [lrange $points 1 end] {
        lassign $previous low low_value
        lassign $next high high_value
        if {$slew >= $low && $slew <= $high} {
          set latency [expr {$low_value + ($slew - $low) / ($high - $low) * ($high_value - $low_value)}]
        } elseif {$slew > $high} {
          set latency $high_value
        }
      }
      puts [format "handoff: model %s %s insertion %.2f ps at a slew of %.2f ps" $clock $side $latency $slew]
      dict set ::insertions $clock $side $latency
      return $latency
    }
    error "handoff: the model gives no $side clock tree path for $clock"
  }

  # Return the model's insertion of the one clock whose checks bind a port
  proc model_port_latency {port side} {
    global wrapper_dir mode corner
    set channel [open $wrapper_dir/clock_tree.txt]
    set clocks [lsort -unique [lmap line [split [read $channel] \n] {
      if {[lrange $line 0 1] ne [list $mode $corner]} continue
      lindex $line 2
    }]]
    close $channel
    set pin [get_pins u_block/[get_full_name $port]]
    set related [lmap clock $clocks {
      if {![llength [get_timing_edges -from [get_pins u_block/$clock] -to $pin]]} continue
      set clock
    }]
    if {[llength $related] != 1} { error "handoff: [get_full_name $port] is checked against clocks {$related} in the model" }
    model_tree_latency [lindex $related 0] $side
  }
}

# Time with the built tree, as sign-off does
# Stop at any name that matches nothing, before the slacks are written.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} { error "handoff: $sdc stopped: $error" }
set unmatched [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-\d+\].*$} $messages]
if {$unmatched} { error "handoff: $unmatched messages while reading $sdc" }
set_propagated_clock [all_clocks]
puts "handoff: constraints read"

# Write each port's worst setup and hold slack
file mkdir [file dirname $table_path]
set table [open $table_path.part w]
puts $table "design $design"
puts $table "sdc $sdc"
puts $table "corner $corner"
if {[info exists ::insertions]} {
  dict for {clock sides} $::insertions {
    dict for {side latency} $sides { puts $table [format "insertion %s %s %.4f" $clock $side $latency] }
  }
}
set ports [get_ports *]
foreach port $ports {
  set slacks [lmap side {slack_max slack_min} {
    set value [get_property $port $side]
    expr {[string is double -strict $value] ? $value : "inf"}
  }]
  puts $table [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] {*}$slacks]
}
puts $table "end"
close $table
file rename -force $table_path.part $table_path
puts "handoff: [llength $ports] port slacks written to $table_path"
