# Timing ECO on the routed design

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/common.tcl
source flow/corners.tcl
set in_dir $backend_dir/spares
set out_dir $backend_dir/eco
file mkdir $out_dir

# Take the routed design in the first round, and the previous round's result after it
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_corners
read_db [expr {$round == 1 ? "$in_dir/spares.odb" : "$out_dir/eco.odb"}]
puts "eco: round $round"
set_tree_timing
cut_transmit_lanes
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
extract_for_timing $extraction_rules $out_dir/route.spef
set block [ord::get_db_block]

# Count what is left to fix
set misses [dict create max 0 min 0]
foreach scene {slow fast} {
  foreach side {max min} {
    lassign [corner_slack $scene $side] worst total count
    dict incr misses $side $count
  }
}
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "eco: [dict get $misses max] setup and [dict get $misses min] hold ends, $slews slew and $loads capacitance violations"

# Leave the routed design as it is when nothing misses
if {[dict get $misses max] + [dict get $misses min] + $slews + $loads == 0} {
  if {$round == 1} {
    file copy -force $in_dir/spares.odb $out_dir/eco.odb
    file copy -force $in_dir/spares.def $out_dir/eco.def
  }
  report_stage eco $out_dir
  puts "eco: nothing to fix, design kept"
} else {
  # Note each net's pins and each cell's place and master before the repair
  set before_nets {}
  foreach net [$block getNets] {
    dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  # Repair what misses on the extracted parasitics
  # Only the failing kinds are repaired, and to no margin, so that the round stays small.
  global_route -start_incremental
  set ::repair_round eco
  source_repair_hook
  if {$slews + $loads} { repair_design }
  if {[dict get $misses max]} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {[sta::worst_slack -max] < 0 && [info commands finish_setup_repair] ne ""} {
    finish_setup_repair $eco_setup_margin
  }
  if {[dict get $misses min]} { repair_timing -hold -hold_margin $eco_hold_margin }

  # Place only new and resized cells
  # Every unchanged cell is locked while the rows are legalized, so the routed wiring stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Take the wires off every net whose pins changed or moved
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $before_cells $inst_name] || [lindex [dict get $before_cells $inst_name] 1] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: wires of $touched nets taken off"
  global_route -end_incremental

  # Route the touched nets and save
  detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $violations router violations"
  global_connect
  write_db $out_dir/eco.odb
  write_def $out_dir/eco.def

  # Time the repaired design
  extract_for_timing $extraction_rules $out_dir/$top_design.spef
  report_stage eco $out_dir
  set summary [open $out_dir/timing.rpt a]
  puts $summary "eco router violations $violations"
  close $summary
}
