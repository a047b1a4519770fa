# Framing decision paths at one corner

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/final.tcl
set corner $::env(VIEW_CORNER)
set out_dir $::env(PATH_DIR)
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $backend_dir/final/final.odb
read_spef $backend_dir/final/${top_design}_$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Report the worst setup and hold path through each front's decision net
set report [open $out_dir/framing_paths_$corner.rpt w]
set missed 0
foreach net $::env(PATH_NETS) {
  set pins [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {![llength $pins]} { error "framing paths: no driver on $net" }
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { error "framing paths: no $side path through $net" }
    set slack [get_property $path slack]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "framing path %-4s %-5s through %-28s slack %6.1f ps, %s to %s" $corner $check $net $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} { incr missed }
  }
}
close $report
puts [read [set channel [open $out_dir/framing_paths_$corner.rpt]]][close $channel]
foreach net $::env(PATH_NETS) {
  report_checks -through [get_pins -of_objects [get_nets $net] -filter "direction == output"] -path_delay min_max \
    -fields {capacitance slew fanout} -format full_clock_expanded >> $out_dir/framing_paths_${corner}_full.rpt
}
if {$missed} {
  puts "framing paths: $missed paths missed at the $corner corner"
  exit 1
}
