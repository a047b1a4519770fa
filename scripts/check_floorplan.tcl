# Floorplan and scan check

source flow/settings.tcl
source flow/common.tcl
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/place/place.odb"}]
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : "build/floorplan/floorplan.def"}]
set failures 0

# Record one result
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

# Convert database units to um
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Check the settings
puts "check: settings from flow/settings.tcl"
verdict [expr {abs($utilization - 0.62) < 0.005}] "starting utilization set to [expr {100 * $utilization}]%"
regexp {^M(\d+)-M(\d+)$} $routing_layers -> low_layer high_layer
verdict [expr {$low_layer >= 1 && $high_layer <= 7}] "signal layers $routing_layers within M1-M7"
regexp {^M(\d+)-M(\d+)$} $clock_layers -> low_clock high_clock
verdict [expr {$high_clock <= 7}] "clock layers $clock_layers within M1-M7"
verdict [expr {$tap_distance <= 30}] "tap distance $tap_distance um within the kit's 30 um"
verdict [expr {$west_layers eq {M4 M6} && $east_layers eq {M4 M6} && $north_south_layers eq {M5 M7}}] \
  "pin layers: west and east $west_layers, north and south $north_south_layers"

# Read the placed design
puts "check: reading $placed_db"
read_views
read_db $placed_db
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the starting utilization
# The floorplan's DEF lists the cells as the core was sized, before taps, buffers and repair.
puts "check: reading $start_def"
set width [microns [$core dx]]
set height [microns [$core dy]]
set core_area [expr {$width * $height}]
set used 0.0
set listing [open $start_def]
set in_components 0
while {[gets $listing line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
  if {$master_name eq $tap_cell} continue
  set master [[ord::get_db] findMaster $master_name]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $listing
set start_share [expr {100 * $used / $core_area}]
verdict [expr {abs($start_share - 62) <= 1.0}] [format "starting utilization %.1f%% of %.0f um2 (62%% wanted)" $start_share $core_area]
verdict [expr {abs($height / $width - $aspect_ratio) <= 0.03}] [format "core %.2f x %.2f um, height over width %.3f" $width $height [expr {$height / $width}]]

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 16}] "[llength $macros] macros of $macro_master"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY}}] "$name orientation $orient"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"

  # The pin edge is the left edge in R0 and the right edge in MY
  if {$orient eq "R0"} {
    set pin_x [$box xMin]
    set facing_x [expr {$pin_x - round($macro_channel * $dbu)}]
  } else {
    set pin_x [$box xMax]
    set facing_x [expr {$pin_x + round($macro_channel * $dbu)}]
  }
  set partner ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set other_edge [expr {$orient eq "R0" ? [$other_box xMax] : [$other_box xMin]}]
    if {abs($other_edge - $facing_x) <= $dbu} { set partner $other }
  }
  set facing_ok [expr {$partner ne "" && [$partner getOrient] ne $orient}]
  verdict $facing_ok "$name pins face a [format %.1f $macro_channel] um channel and its partner column"

  # Keep-out: no cell inside the halo
  set halo_x [expr {round($macro_halo_x * $dbu) - 1}]
  set halo_y [expr {round($macro_halo_y * $dbu) - 1}]
  set low_x [expr {[$box xMin] - $halo_x}]
  set high_x [expr {[$box xMax] + $halo_x}]
  set low_y [expr {[$box yMin] - $halo_y}]
  set high_y [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $low_x && [$cell_box xMin] < $high_x && [$cell_box yMax] > $low_y && [$cell_box yMin] < $high_y} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$name keep-out holds no cell ($intruders found)"
}

# Check the pins by side and layer
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} { return [list west $layer $y] }
  if {[$box xMax] >= [$die xMax]} { return [list east $layer $y] }
  if {[$box yMax] >= [$die yMax]} { return [list north $layer $x] }
  return [list south $layer $x]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set wanted_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    verdict 0 "pin $name is placed"
    continue
  }
  lassign [pin_side $bterm] side layer place
  switch -regexp -matchvar match -- $name {
    {^(rx|tx)(a|b)_(data|frame|clk)} {
      set want west
      set layers $west_layers
      set half_ok [expr {[lindex $match 2] eq "a" ? $place > $middle : $place < $middle}]
      if {!$half_ok} { verdict 0 "pin $name in die [lindex $match 2]'s half" }
    }
    {^adpa_} { set want north; set layers $north_south_layers }
    {^adpb_} { set want south; set layers $north_south_layers }
    default { set want east; set layers $east_layers }
  }
  dict lappend wanted_side "$side $layer" $name
  if {$side ne $want || $layer ni $layers} {
    verdict 0 "pin $name on the $side edge in $layer, wanted $want in $layers"
  }
  dict set pin_place $name $place
}
dict for {key names} $wanted_side {
  verdict 1 "[llength $names] pins on the [lindex $key 0] edge in [lindex $key 1]"
}

# Check that each forwarded or receive clock pin stands in the middle of its lanes
foreach port {rxa rxb txa txb} {
  set lanes [lmap bit [lsort -dictionary [dict keys $pin_place]] {
    expr {[string match "${port}_data*" $bit] || $bit eq "${port}_frame" ? [dict get $pin_place $bit] : [continue]}
  }]
  set sorted [lsort -real $lanes]
  set clock [dict get $pin_place ${port}_clk]
  set below [llength [lmap lane $sorted { expr {$lane < $clock ? $lane : [continue]} }]]
  verdict [expr {abs($below - [llength $sorted] / 2.0) <= 1}] "${port}_clk has $below of [llength $sorted] lanes below it"
}

# Check the scan chains
# Each chain is traced through the netlist from scan_in to scan_out, with every flop's clock taken
# from timing in the functional mode.
set domain_of {}
foreach pin [get_pins */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict set domain_of $inst [lmap clock [get_property $pin clocks] { get_name $clock }]
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]]} { incr scan_count }
}
set plain_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $plain_flops} { incr plain_left }
}
verdict [expr {$plain_left == 0}] "every plain flop swapped for $scan_flop ($plain_left left)"

# Follow a chain net through buffers and inverters to the next SI pin or to the scan output
proc chain_step {net out_port} {
  global scan_flops
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {[$out_port getNet] eq $net} { return [list "" 1] }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} continue
        if {[string match $scan_flops $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list $inst 0] }
        if {[regexp {^(INV|BUF|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return [list "" 0]
}

set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain < $core_chains ? "core_clk" : [lindex {rxa_clk rxb_clk} [expr {$chain - $core_chains}]]}]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_count} {
    lassign [chain_step $net $out_port] next reached
    if {$reached} {
      set ended 1
      break
    }
    if {$next eq ""} break
    incr length
    lappend domains {*}[dict get $domain_of $next]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  verdict [expr {$ended && $length > 0}] "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
  verdict [expr {$domains eq [list $want]}] "chain $chain stays in $want ($domains)"
  if {$last ne ""} {
    set driver ""
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL"} {
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $domain_of [$iterm getInst]]} { set driver [$iterm getInst] }
      }
    }
    set first_stage [expr {$driver ne "" && [dict get $domain_of $driver] ne [dict get $domain_of $last]}]
    verdict [expr {!$first_stage}] "chain $chain does not end on a synchronizer's first stage"
  }
  incr stitched $length
}
verdict [expr {$stitched == $scan_count}] "$stitched of $scan_count scan flops in the chains"

# Check the routing layers of the supply pins and the signal pins
set high_signal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      regexp {M(\d+)} [[$box getTechLayer] getName] -> level
      set high_signal [expr {max($high_signal, $level)}]
    }
  }
}
verdict [expr {$high_signal <= 7}] "signal pins reach M$high_signal at most"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
