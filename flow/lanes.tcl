# Die port lane windows at one corner

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/final.tcl
set corner $::env(VIEW_CORNER)
set out_dir $backend_dir/views
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_def $backend_dir/final/final.def
read_spef $backend_dir/final/${top_design}_$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Report the worst lane of each port and side
set report [open $out_dir/lanes_$corner.rpt w]
set missed 0
set windows 0
foreach {clock lanes} {
  txa_clk {txa_data[*] txa_frame} txb_clk {txb_data[*] txb_frame}
  rxa_clk {rxa_data[*] rxa_frame} rxb_clk {rxb_data[*] rxb_frame}
} {
  set ports [get_ports $lanes]
  foreach side {max min} {
    if {[string match tx* $clock]} {
      set paths [find_timing_paths -to $ports -path_delay $side -sort_by_slack -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $ports -path_delay $side -sort_by_slack -group_path_count 1]
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set name [get_full_name [expr {[string match tx* $clock] ? [get_property $path endpoint] : [get_property $path startpoint]}]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "%-4s %-7s lanes %-5s: worst slack %6.1f ps at %s" $corner $clock $check $slack $name]
    incr windows
    if {$slack < 0} { incr missed }
  }
}
close $report
puts [read [set channel [open $out_dir/lanes_$corner.rpt]]][close $channel]
report_checks -to [get_ports {txa_data[*] txa_frame txb_data[*] txb_frame}] -path_delay min_max \
  -format full_clock_expanded > $out_dir/lanes_${corner}_paths.rpt

# Close the log with the count, so that a miss can be told from a session that stopped
puts "lanes: $missed of $windows lane windows missed at the $corner corner"
if {$missed} { exit 1 }
