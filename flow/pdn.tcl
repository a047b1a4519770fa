# Power grid

source flow/settings.tcl
source flow/common.tcl
set out_dir build/pdn

read_views
read_db build/floorplan/floorplan.odb
set_timing_views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the macro arrays
# The arrays' extent sets where M8 and M9 are widened.
set array_left 1e9
set array_right -1e9
set array_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set array_left [expr {min($array_left, [$box xMin] / double($dbu))}]
  set array_right [expr {max($array_right, [$box xMax] / double($dbu))}]
  lappend array_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_low [expr {[$core_box yMin] / double($dbu)}]
set core_high [expr {[$core_box yMax] / double($dbu)}]
set array_low_a 1e9
set array_high_a -1e9
set array_low_b 1e9
set array_high_b -1e9
set middle [expr {($core_low + $core_high) / 2}]
foreach span $array_rows {
  lassign $span low high
  if {$low > $middle} {
    set array_low_a [expr {min($array_low_a, $low)}]
    set array_high_a [expr {max($array_high_a, $high)}]
  } else {
    set array_low_b [expr {min($array_low_b, $low)}]
    set array_high_b [expr {max($array_high_b, $high)}]
  }
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 1.0

# Widen M8 over both arrays and M9 over their columns
# Each call covers one stretch with whole pairs of straps, counted from the core's edge.
proc strap_stretch {layer width pitch low high origin} {
  set first [expr {ceil(($low - $origin) / $pitch - 1e-6) * $pitch + 0.5}]
  set count [expr {int(floor(($high - $origin - $first - $pitch / 2 - $width) / $pitch + 1e-6)) + 1}]
  if {$count < 1} return
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset $first -number_of_straps $count
}
strap_stretch M8 $m8_width $m8_pitch $core_low $array_low_b $core_low
strap_stretch M8 $m8_macro_width $m8_pitch $array_low_b $array_high_b $core_low
strap_stretch M8 $m8_width $m8_pitch $array_high_b $array_low_a $core_low
strap_stretch M8 $m8_macro_width $m8_pitch $array_low_a $array_high_a $core_low
strap_stretch M8 $m8_width $m8_pitch $array_high_a $core_high $core_low
strap_stretch M9 $m9_macro_width $m9_pitch $core_left $array_right $core_left
strap_stretch M9 $m9_width $m9_pitch $array_right $core_right $core_left

# Vias between the layers
# M6 to M7 and M8 to M9 vias take a wider cut pitch, as the kit's rules need.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grid
# The core grid's M5 straps cross each macro's M4 supply rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the stage
file mkdir $out_dir
write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def

# Estimate the static drop
source flow/ir_estimate.tcl
