# Hand-off views of one corner and mode

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/final.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out_dir $backend_dir/views
set work_dir $out_dir/work
file mkdir $work_dir

set_thread_count $thread_count
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $backend_dir/final/final.odb

# Write the mode's constraints without the input drivers
# A driving cell on the clock port would be counted into every arc of the model.
set channel [open constraints/$mode.sdc]
set lines [split [read $channel] \n]
close $channel
set model_sdc $work_dir/${mode}_model.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel

# Time the corner on its own parasitics
# The wires come first, since the port budgets are taken from the clock arrivals as the SDC is read.
read_spef $backend_dir/final/${top_design}_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the timing model
set model ${top_design}_${mode}_$corner
write_timing_model -library_name $model $out_dir/$model.lib
puts "views: timing model $model written"

# Write the abstract once
if {$mode eq "func" && $corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_design.lef
  puts "views: abstract written"
}
