# Static drop estimate

# Spread the cells with a quick placement and clock tree that are not saved, so that their currents
# land near where the later stages put them. Without the tree, the clock mux alone would carry the
# switching of every clock pin. The macros draw their Liberty clock power at the core clock.
global_placement -density $estimate_density
set_propagated_clock [all_clocks]
clock_tree_synthesis -buf_list $estimate_clock_buffers -root_buf [lindex $estimate_clock_buffers end]
detailed_placement

# Set the activity of the cells
set_power_activity -input -activity $cell_activity
set_power_activity -global -activity $cell_activity
report_power > $out_dir/power.rpt

# Give M8 and M9 the resistance that the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Place the bumps
# Sites stand on the die's 40 um array from its origin, VDD and VSS on alternate sites.
set die_box [$block getDieArea]
set die_right [expr {[$die_box xMax] / double($dbu)}]
set die_top [expr {[$die_box yMax] / double($dbu)}]
set sources [dict create VDD {} VSS {}]
for {set i 0} {($i + 0.5) * $bump_pitch < $die_right} {incr i} {
  for {set j 0} {($j + 0.5) * $bump_pitch < $die_top} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    dict lappend sources $net [list [expr {($i + 0.5) * $bump_pitch}] [expr {($j + 0.5) * $bump_pitch}]]
  }
}

# Find each pad's feed points on the M9 straps of its net
proc pad_feeds {net x y} {
  global block dbu bump_pad
  set feeds {}
  set half [expr {$bump_pad / 2}]
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($center - $x) > $half} continue
      foreach offset [list -$half 0 $half] {
        set at [expr {$y + $offset}]
        if {$at > [$box yMin] / double($dbu) && $at < [$box yMax] / double($dbu)} {
          lappend feeds [list [format %.3f $center] [format %.3f $at]]
        }
      }
    }
  }
  return $feeds
}

# Solve each rail
set rail_volts [dict create VDD $supply_volts VSS 0.0]
set report [report_file $out_dir/ir_estimate.rpt]
set listing [report_file $out_dir/power_sources.toml]
foreach net {VDD VSS} {
  set vsrc [open $out_dir/$net.vsrc w]
  set points {}
  foreach site [dict get $sources $net] {
    lassign $site x y
    puts $vsrc "$x, $y, $bump_pad, [dict get $rail_volts $net]"
    foreach feed [pad_feeds $net $x $y] {
      lappend points "\[\"M9\", [lindex $feed 0], [lindex $feed 1]\]"
    }
  }
  close $vsrc
  puts $listing "sources.$net = \[[join $points {, }]\]"
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv

  set worst 0.0
  set csv [open $out_dir/$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} continue
    set drop [expr {abs($volts - [dict get $rail_volts $net])}]
    if {$drop > $worst} { set worst $drop }
  }
  close $csv
  set share [expr {100.0 * $worst / $supply_volts}]
  puts $report [format "%s: %d bumps, worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" \
    $net [llength [dict get $sources $net]] [expr {1000 * $worst}] $share $supply_volts $ir_limit_pct]
  puts [format "drop estimate: %s %.2f%%" $net $share]
}
close $listing
close $report
