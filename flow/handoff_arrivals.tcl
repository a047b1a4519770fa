# Port budget references of one corner and mode

source flow/settings.tcl
source flow/settings/cts.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set work_dir $backend_dir/views/work
file mkdir $work_dir

set_thread_count $thread_count
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_verilog $backend_dir/final/$top_design.v
link_design $top_design
read_spef $backend_dir/final/${top_design}_$corner.spef

# Read the mode's constraints as sign-off does, one corner loaded
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Find the reference register of each budget clock in the constraints as read
set read_sdc_path $work_dir/${mode}_${corner}_read.sdc
write_sdc -no_timestamp $read_sdc_path
set channel [open $read_sdc_path]
set text [read $channel]
close $channel
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict lappend references $clock $pin
}
if {![dict size $references]} { error "views: no reference pin in the $mode constraints" }

# Write each budget clock's register arrivals, early and late, for the choice of one pin
set table [open $work_dir/${mode}_${corner}_arrivals.txt w]
dict for {clock pins} $references {
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} { error "views: $clock has [llength $pins] reference pins: $pins" }
  puts $table "reference $clock [lindex $pins 0]"
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue

    # Skip the registers that case analysis cuts from the clock
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} continue
    puts $table [format "arrival %s %s %.4f %.4f" $clock [get_full_name $pin] $early $late]
    incr count
  }
  puts "views: $mode $corner $clock references [lindex $pins 0], $count registers"
}
close $table
