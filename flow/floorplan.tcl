# Floorplan

source flow/settings.tcl
source flow/common.tcl
set out_dir build/floorplan

# Read the netlist
read_views
read_verilog build/synth/$top_design.v
link_design $top_design
set_timing_views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in the scan flops
source flow/scan_swap.tcl

# Size the core from the scan netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu)**2}]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]

# Leave room for both macro arrays and the strips around them
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_step_x [expr {ceil($macro_width / $site_width - 1e-6) * $site_width}]
set macro_step_y [expr {ceil($macro_height / $row_height - 1e-6) * $row_height}]
set channel_step [expr {ceil($macro_channel / $site_width - 1e-6) * $site_width}]
set array_height [expr {2 * $macro_step_y}]
set least_height [expr {2 * ($edge_strip + $array_height) + 3 * $row_height}]
if {$core_height < $least_height} {
  puts "floorplan: core height [format %.2f $core_height] raised to fit the macro arrays"
  set core_height [expr {ceil($least_height / $row_height) * $row_height}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros by frame assembler, slot and macro
# Each slot is two columns of two macros facing a channel: the left column is mirrored (MY) so that
# its pins on the left edge face east into the channel, and the right column is R0. Neighbouring
# slots keep both macros' halos between them, since abutting columns break the M4 spacing rule.
set array_left [expr {$core_margin + [snap $west_strip $site_width]}]
set array_top [expr {$core_margin + [snap [expr {$core_height - $edge_strip}] $row_height]}]
set array_bottom [expr {$core_margin + [snap $edge_strip $row_height]}]
set slot_gap [expr {ceil(2 * $macro_halo_x / $site_width - 1e-6) * $site_width}]
set slot_step [expr {2 * $macro_step_x + $channel_step + $slot_gap}]

# Find the M4 track grid and the macro pins' height above the macro's origin
# The macro pins are on M4 at the same track offset, and a macro whose pins fall between tracks
# leaves them without access points. Each macro's y is raised to the next position that puts them on
# the tracks.
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set pin_offset ""
foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
    if {$pin_offset ne ""} break
  }
  if {$pin_offset ne ""} break
}
proc on_track {y} {
  global dbu track_origin track_step pin_offset
  set pin [expr {round($y * $dbu) + $pin_offset - $track_origin}]
  set shift [expr {(-$pin) % $track_step}]
  expr {(round($y * $dbu) + $shift) / double($dbu)}
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_frame_([ab])\W.*gen_slot\W*(\d+)\W.*gen_macro\W*(\d+)} $name -> assembler slot macro]} {
    error "floorplan: cannot tell frame assembler, slot and macro of $name"
  }
  set column [expr {$macro / 2}]
  set row [expr {$macro % 2}]
  set x [expr {$array_left + $slot * $slot_step + $column * ($macro_step_x + $channel_step)}]
  if {$assembler eq "a"} {
    set y [on_track [expr {$array_top - $array_height + $row * $macro_step_y}]]
  } else {
    set y [on_track [expr {$array_bottom + $row * $macro_step_y}]]
  }
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep logic out of the channel mouths
# Wires between the adapter strips and the crossbar pass the outer ends of the channels, and cells
# placed there overflowed global routing. Soft blockages keep global placement out, while
# legalization and repair may still use the rows.
set mouth_depth [snap $channel_mouth_depth $row_height]
for {set slot 0} {$slot < 2} {incr slot} {
  set channel_left [expr {$array_left + $slot * $slot_step + $macro_width}]
  set channel_right [expr {$array_left + $slot * $slot_step + $macro_step_x + $channel_step}]
  foreach {low high} [list [expr {$array_top - $mouth_depth}] $array_top \
      $array_bottom [expr {$array_bottom + $mouth_depth}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($channel_left * $dbu)}] \
      [expr {round($low * $dbu)}] [expr {round($channel_right * $dbu)}] [expr {round($high * $dbu)}]]
    $blockage setSoft
  }
}

# Cut rows around the macros and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Place the pins
source flow/pins.tcl

# Keep the die ports and adapter edges beside their pins
# Registers carry their unit's name, and each region takes the registers of its units; the logic
# between registers stays free. Only each receive lane's pin stage is held in the west strip beside
# its pin. The FIFO stays free: held in the strip, its 1,040 storage flops each sent a wire across
# the first slot to the read multiplexer, which follows the packers, and the block did not route.
# Each transmit lane's flop sits beside its pin, with nothing else pulled in, because the lanes have
# 60 ps of window. Inclusive regions leave room for other cells too.
proc unit_region {name boxes pattern} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: region $name holds $members cells"
}
set core_x0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y0 $core_margin
set core_y1 [expr {$core_margin + $core_height}]
unit_region receive_a [list [list $core_x0 $middle $array_left $quarter_a]] {^u_die_rx_a\.pin_}
unit_region receive_b [list [list $core_x0 $quarter_b $array_left $middle]] {^u_die_rx_b\.pin_}
unit_region transmit_a [list [list $core_x0 $quarter_a $array_left $west_high]] \
  {^u_(die_tx_a\.tx_(data|frame)|txa_forward\.)}
unit_region transmit_b [list [list $core_x0 $west_low $array_left $quarter_b]] \
  {^u_(die_tx_b\.tx_(data|frame)|txb_forward\.)}

# Keep each transmit lane's inverter with its flop
# The flop has QN only, so an inverter drives the pin. Left free, it follows the drain logic east.
foreach {name pattern} {transmit_a {^txa_(data|frame)} transmit_b {^txb_(data|frame)}} {
  set group [$block findGroup $name]
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { $group addInst [$iterm getInst] }
    }
  }
}
unit_region adapter_a [list [list $core_x0 $array_top $core_x1 $core_y1]] {^u_edge_(in|out)_a\.}
unit_region adapter_b [list [list $core_x0 $core_y0 $core_x1 $array_bottom]] {^u_edge_(in|out)_b\.}

# Save the stage
file mkdir $out_dir
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
set report [report_file $out_dir/floorplan.rpt]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst $macros {
  lassign [$inst getLocation] x y
  puts $report [format "%-60s %8.3f %8.3f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $report
