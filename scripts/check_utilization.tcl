# Starting utilization

source scripts/check_views.tcl
set start_db [setting CHECK_START_DB]
set report_path [setting CHECK_REPORT]
set target [setting CHECK_UTILIZATION 62.0]
# The core is sized from these cells and rounded to the site and row grid, which moves the share by a
# few hundredths of a point. Half a point is allowed.
set tolerance [setting CHECK_UTILIZATION_TOLERANCE 0.5]
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# Sum the area of each kind of instance over the core
proc areas {block} {
  global physical_types
  set dbu [$block getDbUnitsPerMicron]
  set sums [dict create cells 0.0 macros 0.0 physical 0.0 count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set sums macros [expr {[dict get $sums macros] + $area}]
    } elseif {[$master getType] in $physical_types} {
      dict set sums physical [expr {[dict get $sums physical] + $area}]
    } else {
      dict set sums cells [expr {[dict get $sums cells] + $area}]
      dict incr sums count
    }
  }
  set core [$block getCoreArea]
  dict set sums core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set sums width [expr {double([$core dx]) / $dbu}]
  dict set sums height [expr {double([$core dy]) / $dbu}]
  return $sums
}

read_check_views
puts "utilization: reading $start_db"
set block [read_check_db $start_db]
set start [areas $block]
set share [expr {100.0 * ([dict get $start cells] + [dict get $start macros]) / [dict get $start core]}]
set report [open_report $report_path]
puts $report "Starting utilization of cells and macros over the core"
puts $report ""
puts $report "Floorplan database: $start_db"
puts $report [format "Core: %.3f x %.3f um, %.1f um2" [dict get $start width] [dict get $start height] [dict get $start core]]
puts $report [format "Target: %.1f%%, judged within %.1f points. Taps and other physical cells are not counted." $target $tolerance]
puts $report ""
puts $report [format "%-10s %8s %10s %10s %11s %8s" stage cells cells_um2 macros_um2 physical_um2 share]
puts $report [format "%-10s %8d %10.1f %10.1f %11.1f %7.2f%%" floorplan [dict get $start count] \
  [dict get $start cells] [dict get $start macros] [dict get $start physical] $share]

puts $report ""
set passed [expr {abs($share - $target) <= $tolerance}]
set summary [format "starting utilization %.2f%% (target %.1f%% ± %.1f)" $share $target $tolerance]
if {!$passed} {
  puts $report [format "MISS utilization %.2f%% at the floorplan against %.1f%% ± %.1f (%s)" $share $target $tolerance $start_db]
  puts $report "FAIL utilization: $summary"
} else {
  puts $report "PASS utilization: $summary"
}
close $report
puts "utilization: $summary"
exit [expr {!$passed}]
