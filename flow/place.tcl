# Placement

source flow/settings.tcl
source flow/common.tcl
set out_dir build/place
file mkdir $out_dir

read_views
read_db build/pdn/pdn.odb
set_timing_views
set_routing_layers -signal $routing_layers -clock $clock_layers

# Model the planned clock insertion until the tree is built
# Receive lanes count from the forwarded clock at the pin, so their capture flops gain the receive
# tree's planned insertion. Each clock_forward cell is matched to the transmit flops' clock-to-output,
# but its delay counts only once clocks propagate. Both figures stand in for the tree until then.
set_clock_latency $receive_insertion [get_clocks {rxa_clk rxb_clk}]
set_clock_latency -source $forward_latency [get_clocks {txa_clk txb_clk}]

# Place globally, timing-driven
global_placement -timing_driven -density $place_density

# Put each transmit lane level with its pin
# Global placement orders the lane flops by their drain logic rather than by their pins, which costs
# up to 40 um of wire on a lane that has 38 ps to spare. Each lane's flop, and the inverter and any
# buffer between it and the pin, are moved beside their own pin, and detailed placement legalizes them.
set block [ord::get_db_block]
set strip_x [[$block getCoreArea] xMin]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^tx[ab]_(data|frame)} [$bterm getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x $strip_x
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set cell ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
    }
    if {$cell eq ""} break
    $cell setLocation $x $y
    set x [expr {$x + [[$cell getMaster] getWidth]}]
    if {[string match $scan_flops [[$cell getMaster] getName]]} break
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      error "place: [$bterm getName] is driven through [[$cell getMaster] getName]"
    }
    set input [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
  }
  incr moved
}
puts "place: $moved transmit lanes put level with their pins"

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Keep the cells that global placement left inside a region
# Global placement lets any cell into a region, but legalization keeps each region to its own group
# and packs the others into the first row outside it. Along the adapter strips that row held over
# 100 cells in 35 um and overflowed global routing. Each free cell inside a region joins its group.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [$block findGroup [$region getName]] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  foreach {group box} $region_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $group addInst $inst
      incr adopted
      break
    }
  }
}
puts "place: $adopted free cells kept in the regions where global placement put them"

# Buffer the ports and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Drive the transmit lanes without a port buffer
# The lanes must leave within 60 ps of the forwarded clock's edge, and a port buffer spends most of
# that. The inverter behind each flop's QN drives the pin instead.
set lane_buffers {}
foreach port [get_ports {txa_data[*] txa_frame txb_data[*] txb_frame}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [$pin instance]
    if {[$pin is_driver] && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend lane_buffers [get_full_name $cell]
    }
  }
}
if {[llength $lane_buffers]} {
  remove_buffers $lane_buffers
}
puts "place: [llength $lane_buffers] port buffers removed from the transmit lanes"

# Buffer the inputs that buffer_ports leaves alone
# It skips the clock inputs and those under case analysis, such as the scan inputs. Each of these
# gets a buffer beside its pin, so that no input port drives logic directly.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set loads {}
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [sta::db_to_sta_pin $iterm]
    lappend cells [$iterm getInst]
  }
  set cells [lsort -unique $cells]
  if {![llength $loads]} continue
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set cell [expr {[$bterm getName] in $clock_ports ? $clock_port_buffer : $port_buffer}]
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffered
  incr port_buffers
}
puts "place: $port_buffers input ports given a buffer of their own"

# Keep the buffers of the clock, reset and scan inputs
# Setup repair took out the buffers of the receive reset inputs, whose paths have time to spare.
set kept 0
foreach port [get_ports {core_clk rxa_clk rxb_clk scan_clk scan_en scan_mode scan_in[*] core_rst_n rxa_rst_n rxb_rst_n}] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set_dont_touch [$pin instance]
    incr kept
  }
}
puts "place: $kept port buffers of clock, reset and scan inputs kept from repair"

# Keep the adapter port buffers in the adapter strips
# New buffers join no group, so legalization pushed the adapter ports' buffers out of the strips into
# one crowded band along their inner edge, and global routing overflowed there. Each buffer joins its
# adapter's group, which keeps it between its pin and its edge register.
foreach {name pattern} {adapter_a {^adpa_} adapter_b {^adpb_}} {
  set group [$block findGroup $name]
  set members 0
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "place: $members port buffers kept in $name"
}
repair_design
detailed_placement
estimate_parasitics -placement

# Take the repair settings of the tool at hand, if the build names a hook
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $out_dir/setup_ends.rpt
set summary [report_file $out_dir/timing.rpt]
puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
foreach group {core_clk rxa_clk rxb_clk txa_clk txb_clk} {
  set path [find_timing_paths -path_group $group -path_delay max]
  if {[llength $path]} {
    puts $summary "$group: worst slack [format %.1f [get_property [lindex $path 0] slack]] ps"
  }
}

# Count instances by threshold
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} { dict incr counts $tag }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
foreach tag {R L SL} {
  puts $summary [format "%-3s %7d cells %5.1f%%" $tag [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $cells}]]
}
close $summary
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt

# Save the stage
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/$top_design.v
