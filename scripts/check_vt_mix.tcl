# Threshold voltage mix

source scripts/check_views.tcl
set database [setting CHECK_DB]
set report_path [setting CHECK_REPORT]
set limit [setting CHECK_SLVT_LIMIT 35.0]
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

read_check_views
puts "vt mix: reading $database"
set block [read_check_db $database]

# Count instances by threshold
# Taps and fill are not logic, so the share is taken over logic cells. The share over every instance
# is shown beside it and is always the smaller.
set counts [dict create R 0 L 0 SL 0 other 0 physical 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] in $physical_types} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
    dict incr counts $tag
  } else {
    dict incr counts other
  }
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set every [expr {$logic + [dict get $counts physical] + [dict get $counts macro]}]
if {$logic == 0} { error "vt mix: $database holds no logic cells" }

set report [open_report $report_path]
puts $report "Threshold voltage mix"
puts $report ""
puts $report "Database: $database"
puts $report [format "Limit: SLVT at most %.0f%% of instances" $limit]
puts $report ""
puts $report [format "%-22s %8s %9s" kind instances "of logic"]
foreach {tag label} {R RVT L LVT SL SLVT other "other logic"} {
  puts $report [format "%-22s %8d %8.1f%%" $label [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $logic}]]
}
puts $report [format "%-22s %8d" "taps and fill" [dict get $counts physical]]
puts $report [format "%-22s %8d" macros [dict get $counts macro]]
set share [expr {100.0 * [dict get $counts SL] / $logic}]
set share_every [expr {100.0 * [dict get $counts SL] / $every}]
puts $report ""
puts $report [format "SLVT share: %.2f%% of %d logic cells, %.2f%% of all %d instances" $share $logic $share_every $every]
puts $report ""
set summary [format "SLVT %.2f%% of logic cells (limit %.0f%%)" $share $limit]
if {$share > $limit} {
  puts $report [format "MISS slvt_share %.1f%% of logic cells against %.0f%% (%s)" $share $limit $database]
  puts $report "FAIL vt-mix: $summary"
} else {
  puts $report "PASS vt-mix: $summary"
}
close $report
puts "vt mix: $summary"
exit [expr {$share > $limit}]
