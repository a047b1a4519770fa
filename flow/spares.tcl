# Spare cell groups on the routed layout, and the core reset synchronizer's clock leaf

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/settings/spares.tcl
source flow/spare_groups.tcl
set start_db $backend_dir/route/route.odb
set out_dir $backend_dir/spares
file mkdir $out_dir

read_corners
read_db $start_db
set_tree_timing
cut_transmit_lanes
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [report_file $out_dir/spare_changes.rpt]
puts $log "Spare cells on $start_db"

# Take out the fillers
# The final stage fills the rows again.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "spares: $fillers fillers taken out"

# Note each net's pins and each cell's place and master before the edit
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Clock the core reset synchronizer a little after the mean early arrival
# The hand-off model turns the reset input's recovery check into a setup arc less the synchronizer's
# early clock arrival, and a budget through the model adds the reference register's late arrival,
# which sits near the mean. With the synchronizer clocked earlier than that register, the model is
# pessimistic by more than the insertion spread. The synchronizer takes the nearby leaf whose early
# arrival on the extracted wires is nearest the median plus sync_early_offset.
extract_for_timing $extraction_rules $out_dir/route.spef
set early_arrivals {}
set leaf_arrival [dict create]
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_min_rise]
  lappend early_arrivals $arrival
  set net_name [[$iterm getNet] getName]
  if {![dict exists $leaf_arrival $net_name]} {
    lassign [$iterm getAvgXY] found x y
    dict set leaf_arrival $net_name [list $arrival $x $y]
  }
}
set early_arrivals [lsort -real $early_arrivals]
set sync_target [expr {[lindex $early_arrivals [expr {[llength $early_arrivals] / 2}]] + $sync_early_offset}]
set sync_clocks {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.u_sync.*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend sync_clocks [$inst findITerm CLK]
  }
}
if {[llength $sync_clocks] != 2} { error "spares: [llength $sync_clocks] core reset synchronizer stages, not 2" }
lassign [[lindex $sync_clocks 0] getAvgXY] found sync_x sync_y
set best ""
set best_error inf
dict for {net_name leaf} $leaf_arrival {
  lassign $leaf arrival x y
  if {abs($x - $sync_x) + abs($y - $sync_y) > $sync_leaf_distance * $dbu} continue
  if {abs($arrival - $sync_target) < $best_error} {
    set best_error [expr {abs($arrival - $sync_target)}]
    set best $net_name
  }
}
if {$best eq ""} { error "spares: no core_clk leaf within $sync_leaf_distance um of the core reset synchronizer" }
set sync_arrival [get_property [sta::db_to_sta_pin [lindex $sync_clocks 0]] arrival_min_rise]
foreach iterm $sync_clocks {
  $iterm disconnect
  $iterm connect [$block findNet $best]
}
set message [format "core reset synchronizer early arrival %.1f ps, moved to leaf %s at %.1f ps for %.1f ps" \
  $sync_arrival $best [lindex [dict get $leaf_arrival $best] 0] $sync_target]
puts $log "\n[string toupper [string index $message 0]][string range $message 1 end]"
puts "spares: $message"
global_route -start_incremental

# Add the groups
# Every input of a group goes to one of its own tie cells, in turn by cell, and every output stays
# open. The flop's clock, data, scan input and scan enable are tied like any other input, so the
# clock tree and the scan chains keep their sinks. Each cell starts at its group's planned point.
set new_cells {}
foreach group $spare_groups {
  lassign $group group_name x y
  set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set ties {}
  set group_cells {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] "spare_${group_name}_tie$index"]
    set net [odb::dbNet_create $block "spare_${group_name}_low$index"]
    [$tie findITerm L] connect $net
    lappend ties $tie
    lappend group_cells $tie
  }
  set inputs {}
  foreach kind $spare_mix {
    lassign $kind kind_name master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${group_name}_$kind_name$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
      }
      lappend group_cells $inst
    }
  }
  set per_tie [expr {int(ceil([llength $inputs] / double($spare_ties)))}]
  set index 0
  foreach iterm $inputs {
    set tie [lindex $ties [expr {$index / $per_tie}]]
    $iterm connect [[$tie findITerm L] getNet]
    incr index
  }
  foreach inst $group_cells {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }

  # Join the unit region that holds the point
  # The legalizer keeps every other cell out of a region.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= [lindex $point 0] && [lindex $point 0] < [$box xMax] &&
          [$box yMin] <= [lindex $point 1] && [lindex $point 1] < [$box yMax]} {
        set region_group [$block findGroup [$region getName]]
        foreach inst $group_cells { $region_group addInst $inst }
        puts $log "Group $group_name joins region [$region getName]"
      }
    }
  }
  lappend new_cells {*}$group_cells
  puts $log [format "Group %s at %.2f %.2f: %d inputs on %d tie cells" $group_name $x $y [llength $inputs] $spare_ties]
}
puts "spares: [llength $spare_groups] groups, [llength $new_cells] cells added"

# Legalize the spares with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Keep the spares out of later repair
# Repair would take an unloaded gate for dead logic. The flops stay free, since a held flop stops
# the tree builder.
foreach inst $new_cells {
  if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
}

# Record where each spare landed
puts $log "\nSpare cells: name, master, place in um, distance from the planned point in um"
foreach group $spare_groups {
  lassign $group group_name x y
  foreach inst $new_cells {
    if {![string match "spare_${group_name}_*" [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $log [format "  %s %s %.3f %.3f %.2f" [$inst getName] [[$inst getMaster] getName] $cx $cy \
      [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
}

# Take the wires off every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $before_cells $inst_name] || [lindex [dict get $before_cells $inst_name] 1] ne [[$iterm getInst] getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getSigType] ni {POWER GROUND}} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
  }
}
puts "spares: [llength $touched] nets to route"
puts $log "\nNets routed ([llength $touched])"
foreach name [lsort $touched] { puts $log "  $name" }

# Count what moved or changed size
set moved 0
set resized 0
set removed 0
foreach {name before} $before_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $before master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
puts "spares: $moved start cells moved, $resized resized, $removed removed"
puts $log "\nStart cells moved $moved, resized $resized, removed $removed"
puts $log "New cells [llength $new_cells]"
close $log
if {$moved || $resized || $removed} { error "spares: start cells changed" }

# Route the tie nets
# Overflow is counted as the routing stage counts it.
file delete $out_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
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
puts "spares: $overflow overflowing gcells after global route, $reserve_overflow more within the held-back share"
if {$overflow > $overflow_allowed} {
  write_db $out_dir/groute_failed.odb
  error "spares: global route left $overflow overflow, see $out_dir/congestion.rpt"
}
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "spares: $violations router violations"

# Save the stage
# Extraction drops the router's patches, so the database is written first.
global_connect
write_db $out_dir/spares.odb
write_def $out_dir/spares.def
write_verilog $out_dir/$top_design.v
extract_for_timing $extraction_rules $out_dir/$top_design.spef
report_stage spares $out_dir
set summary [open $out_dir/timing.rpt a]
puts $summary "route gcells over the held-back share $reserve_overflow, over the full tracks $overflow"
puts $summary "route router violations $violations"
close $summary
