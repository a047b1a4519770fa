# Release counter ECO on the routed layout

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/common.tcl
source flow/corners.tcl
set start_db $::env(ECO_START_DB)
set start_chains $::env(ECO_START_CHAINS)
source $::env(ECO_CONES)
set out_dir $backend_dir/route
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

# Time the start layout's core_clk tree on its own parasitics
# The adapter budgets count from the mean core_clk arrival, so each new register takes a leaf whose
# arrival is near that mean, and the mean stays where it was.
read_spef $::env(ECO_START_SPEF)
set start_arrivals [register_arrivals core_clk slow]
set start_mean [expr {[tcl::mathop::+ {*}[dict values $start_arrivals]] / [dict size $start_arrivals]}]
puts [format "eco edit: core_clk mean arrival %.2f ps at SS over %d registers" $start_mean [dict size $start_arrivals]]
set dbu [$block getDbUnitsPerMicron]
set log [report_file $out_dir/eco_changes.rpt]
puts $log "Release counter ECO on $start_db"

# Take out the fillers
# The final stage fills the rows again. Fillers carry no logic and keep their names where their gap is
# unchanged.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco edit: $fillers fillers taken out"

# List the start cells and their placement status, which the repair rounds hold
set start_list [open $out_dir/start_cells.txt w]
foreach inst [$block getInsts] { puts $start_list [list [$inst getName] [$inst getPlacementStatus]] }
close $start_list

# Note each net's pins and each cell's place and master before the edit
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Return the net of one connection of the cone lists
# A constant gets a tie cell of its own beside the pin that reads it.
set new_cells {}
set ties 0
proc eco_net {link} {
  global block db new_cells ties
  lassign $link kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco edit: no cell $name in the layout" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_eco_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    constant {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco1_tie_$ties"]
      set net [odb::dbNet_create $block "eco1_tie_net_$ties"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend new_cells $tie
      incr ties
    }
    default { error "eco edit: unknown connection $link" }
  }
  return $net
}

# Add the cone gates
foreach cell $eco_cells {
  lassign $cell name master links
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach link $links {
    [$inst findITerm [lindex $link 0]] connect [eco_net [lrange $link 1 end]]
  }
  lappend new_cells $inst
}

# Add the new registers as scan flops
set new_registers {}
foreach register $eco_new_registers {
  lassign $register name master d_link q_link
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm D] connect [eco_net $d_link]
  if {[llength $q_link]} { [$inst findITerm QN] connect [eco_net $q_link] }
  lappend new_cells $inst
  lappend new_registers $inst
}

# Feed the changed registers from their new cones
set old_inputs {}
foreach register $eco_changed_registers {
  lassign $register name d_link
  set iterm [[$block findInst $name] findITerm D]
  lappend old_inputs [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $d_link]
}
puts "eco edit: [llength $eco_cells] gates, $ties tie cells and [llength $new_registers] registers added,\
  [llength $eco_changed_registers] registers fed from new cones"

# Sweep the logic that no longer drives anything
# Only the old cones of the changed registers are swept, from their former D nets backward.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set removed {}
set queue [lmap net $old_inputs { $net getName }]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] getType] ne "CORE"} continue
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set dead 0 }
  }
  if {!$dead} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getNet] getName] } else { lappend outputs [$iterm getNet] }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  }
  lappend queue {*}$inputs
}
puts "eco edit: [llength $removed] cells of the old cones removed"
puts $log "\nRemoved cells of the old cones ([llength $removed])"
foreach item [lsort -index 0 $removed] { puts $log "  [lindex $item 0] [lindex $item 1]" }

# Place the new cells
# Each new cell starts at the mean place of the pins that it connects, found by a few rounds of
# averaging, and is then legalized with every unchanged cell locked.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set place [dict create]
set fixed_center {0.0 0.0}
set config_flops [lmap inst [$block getInsts] {
  expr {[string match {u_config.*} [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
}]
set sum_x 0.0
set sum_y 0.0
foreach inst $config_flops {
  lassign [inst_center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set fixed_center [list [expr {$sum_x / [llength $config_flops]}] [expr {$sum_y / [llength $config_flops]}]]
foreach inst $new_cells { dict set place [$inst getName] $fixed_center }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $place [$other_inst getName]]} {
          lassign [dict get $place [$other_inst getName]] x y
        } else {
          lassign [inst_center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Take each cone input from the nearest copy of its signal
# Repair has buffered many of the registers' outputs, the reset above all. A new gate reads the net of
# the nearest buffer of the same tree instead of the root, so that no long branch loads the root.
proc buffer_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {BUF*} [[$inst getMaster] getName]]} continue
      if {[dict exists $::before_cells [$inst getName]] == 0} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend copies [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $copies
}
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_center [$iterm getInst]] }
  }
  return ""
}
set copies_of {}
set moved_inputs 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $before_nets [$net getName]]} continue
    if {![dict exists $copies_of [$net getName]]} { dict set copies_of [$net getName] [buffer_copies $net] }
    set copies [dict get $copies_of [$net getName]]
    if {[llength $copies] < 2} continue
    lassign [inst_center $inst] x y
    set best $net
    set best_span ""
    foreach copy $copies {
      set center [driver_center $copy]
      if {$center eq ""} continue
      set span [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$best_span eq "" || $span < $best_span} {
        set best $copy
        set best_span $span
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "eco edit: $moved_inputs cone inputs taken from a nearer buffer of the same signal"

# Clock each new register from a nearby core_clk leaf
# Candidates are the leaf nets of the nearest configuration and barrier registers whose clock comes
# straight from a tree buffer; of those within twice the nearest distance, the one whose arrival is
# nearest the mean is taken.
set leaf_flops [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_config.*} $name] && ![string match {u_barrier.*} $name]} continue
  if {[lsearch -exact $new_registers $inst] >= 0 || [$inst findITerm CLK] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} continue
  set inst
}]
set core_flops {}
foreach pin [get_pins */CLK] {
  if {[lmap clock [get_property $pin clocks] { get_name $clock }] eq "core_clk"} {
    dict set core_flops [sta::sta_to_db_inst [$pin instance]] 1
  }
}
set leaf_flops [lmap inst $leaf_flops { expr {[dict exists $core_flops $inst] ? $inst : [continue]} }]
puts "eco edit: [llength $leaf_flops] registers offer core_clk leaves"
proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
puts $log "\nNew registers: clock leaf, scan chain and the register that follows in the chain"
set leaves {}
foreach inst $new_registers {
  set ranked [lsort -real -index 0 [lmap flop $leaf_flops { list [distance $inst $flop] $flop }]]
  set nearest [lindex $ranked 0 0]
  set best ""
  set best_offset ""
  foreach item $ranked {
    lassign $item span flop
    if {$span > 2.0 * $nearest + 1} break
    set pin "[get_full_name [sta::db_inst_to_sta $flop]]/CLK"
    if {![dict exists $start_arrivals $pin]} continue
    set offset [expr {abs([dict get $start_arrivals $pin] - $start_mean)}]
    if {$best eq "" || $offset < $best_offset} {
      set best [[$flop findITerm CLK] getNet]
      set best_offset $offset
    }
  }
  if {$best eq ""} { error "eco edit: no timed core_clk leaf near [$inst getName]" }
  [$inst findITerm CLK] connect $best
  dict set leaves [$inst getName] [format "%s (%.1f ps from the mean)" [$best getName] $best_offset]
}

# Stitch each new register into the chain in front of the nearest configuration register
# Configuration registers hold no synchronizer stage, so no chain is cut between a first and a second
# stage. The new register also takes that register's scan enable.
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  foreach bterm [$net getBTerms] { return $bterm }
  return ""
}
proc chain_start {inst} {
  for {set step 0} {$step < 20000} {incr step} {
    set driver [net_driver [[$inst findITerm SI] getNet]]
    while {$driver ne "" && [string match {*ITerm*} $driver] && [[$driver getInst] findITerm SI] eq "NULL"} {
      set gate [$driver getInst]
      set input ""
      foreach iterm [$gate getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
      set driver [net_driver [$input getNet]]
    }
    if {$driver eq ""} { error "eco edit: chain through [$inst getName] has no start" }
    if {![string match {*ITerm*} $driver]} { return [$driver getName] }
    set inst [$driver getInst]
  }
  error "eco edit: chain through [$inst getName] does not end"
}
set chain_flops [lmap flop $config_flops {
  if {[lsearch -exact $new_registers $flop] >= 0 || [$flop findITerm SI] eq "NULL"} continue
  if {[[$flop findITerm SI] getNet] eq "NULL"} continue
  set driver [net_driver [[$flop findITerm SI] getNet]]
  expr {$driver ne "" && [string match {*ITerm*} $driver] && [string match {u_config.*} [[$driver getInst] getName]] ? $flop : [continue]}
}]
set grown {}
foreach inst $new_registers {
  set next [lindex [lsort -real -index 0 [lmap flop $chain_flops { list [distance $inst $flop] $flop }]] 0 1]
  set si [$next findITerm SI]
  set previous [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $previous
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    [$inst findITerm QN] connect $out
  }
  $si connect $out
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set port [chain_start $inst]
  dict incr grown $port
  puts $log "  [$inst getName]  [dict get $leaves [$inst getName]]  $port  [$next getName]"
}

# Write the chain table with the grown lengths
# The first and last flops stay, since each new register goes in front of a register whose
# predecessor is a register.
set in_table [open $start_chains]
set table [report_file $out_dir/scan_chains.rpt]
puts $table [gets $in_table]
while {[gets $in_table line] >= 0} {
  if {![regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> chain gap1 domain gap2 length rest]} {
    puts $table $line
    continue
  }
  set port "scan_in\[$chain\]"
  if {[dict exists $grown $port]} {
    set line [format "%-6s %-8s %6d%s" $chain $domain [expr {$length + [dict get $grown $port]}] $rest]
  }
  puts $table $line
}
close $in_table
close $table
puts "eco edit: chains grown: $grown"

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
puts "eco edit: [llength $touched] nets to route"
puts $log "\nNets routed again ([llength $touched])"
foreach name [lsort $touched] { puts $log "  $name" }

# Count what moved or changed size
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
puts "eco edit: $moved start cells moved, $resized resized"
puts $log "\nStart cells moved $moved, resized $resized"
set added [lmap inst [$block getInsts] { expr {[dict exists $before_cells [$inst getName]] ? [continue] : $inst} }]
puts $log "New cells [llength $added]"
foreach inst $added { puts $log "  [$inst getName] [[$inst getMaster] getName]" }
close $log

# Route the touched nets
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
puts "eco edit: $overflow overflowing gcells after global route, $reserve_overflow more within the held-back share"
if {$overflow > $overflow_allowed} {
  write_db $out_dir/groute_failed.odb
  error "eco edit: global route left $overflow overflow, see $out_dir/congestion.rpt"
}
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco edit: $violations router violations"

# Save the stage
# Extraction drops the router's patches, so the database is written first.
global_connect
write_db $out_dir/route.odb
write_def $out_dir/route.def
write_verilog $out_dir/$top_design.v
extract_for_timing $extraction_rules $out_dir/$top_design.spef
report_stage route $out_dir
set summary [open $out_dir/timing.rpt a]
puts $summary "route gcells over the held-back share $reserve_overflow, over the full tracks $overflow"
puts $summary "route router violations $violations"
close $summary
