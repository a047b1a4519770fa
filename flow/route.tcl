# Routing

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/common.tcl
source flow/corners.tcl
set out_dir $backend_dir/route
file mkdir $out_dir

read_corners
read_db $backend_dir/cts/cts.odb
set_tree_timing
cut_transmit_lanes
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route globally and stop on overflow
# The router writes a marker for each gcell whose demand passes its capacity less the share held back
# above, and it stops rerouting once every such gcell still has free tracks. The report gives no
# layer, so the full track count is bounded with the largest share: a marker beyond that bound stops
# the run, and one within it is counted apart and left to detailed routing.
file delete $out_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
set largest_share [tcl::mathfunc::max {*}[dict values $route_adjustments]]
set overflow 0
set reserve_overflow 0
if {[file exists $out_dir/congestion.rpt]} {
  set channel [open $out_dir/congestion.rpt]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
    if {$usage > floor($capacity / (1.0 - $largest_share) + 1e-6)} {
      incr overflow
    } else {
      incr reserve_overflow
    }
  }
  close $channel
}
puts "route: $overflow overflowing gcells after global route, $reserve_overflow more within the held-back share"
if {$overflow > $overflow_allowed} {
  write_db $out_dir/groute_failed.odb
  error "route: global route left $overflow overflow, see $out_dir/congestion.rpt"
}

# Repair on the global routes
estimate_parasitics -global_routing
reread_constraints
report_stage groute $out_dir/groute
global_route -start_incremental
source_repair_hook
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage repaired $out_dir/repaired
write_db $out_dir/groute.odb

# Stop before detailed routing if timing is far off
lassign [corner_slack slow max] worst total count
if {$worst < $groute_setup_floor} {
  error "route: setup misses by [format %.1f $worst] ps at global route, over the floor of $groute_setup_floor ps"
}

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations"

# Save the stage
# Extraction drops the router's patches, so the database is written first.
write_db $out_dir/route.odb
write_def $out_dir/route.def
write_verilog $out_dir/$top_design.v

# Time the routed design on extracted parasitics
extract_for_timing $extraction_rules $out_dir/$top_design.spef
report_stage route $out_dir
set summary [open $out_dir/timing.rpt a]
puts $summary "route gcells over the held-back share $reserve_overflow, over the full tracks $overflow"
puts $summary "route router violations $violations"
close $summary
