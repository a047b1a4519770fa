# Final layout

source flow/settings.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
source flow/common.tcl
source flow/corners.tcl
set out_dir $backend_dir/final
file mkdir $out_dir

read_corners
read_db $backend_dir/eco/eco.odb
set_tree_timing

# Fill every row
# The taps stay where the floorplan put them, and the fillers take the gaps between cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the wiring with the router's own rules
drt::check_drc -output_file $out_dir/drc.rpt
set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [set channel [open $out_dir/drc.rpt]]]]
  close $channel
}
puts "final: $markers router rule markers"

# Save the layout and the netlist
# Extraction drops the router's patches, so the database is written first.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/$top_design.v

# Time the reports as sign-off does, if the build names a hook
# They come after the layout is written and reach only the timing.
if {[info exists ::env(REPORT_HOOK)] && $::env(REPORT_HOOK) ne ""} {
  source $::env(REPORT_HOOK)
}

# Extract and write the parasitics of each corner
# The kit has one set of extraction rules, so both corners get the same wires.
set first_spef $out_dir/${top_design}_[lindex $view_corners 0].spef
extract_for_timing $extraction_rules $first_spef
foreach corner [lrange $view_corners 1 end] {
  file copy -force $first_spef $out_dir/${top_design}_$corner.spef
}

# Report the final layout
report_stage final $out_dir
set summary [open $out_dir/timing.rpt a]
puts $summary "final router rule markers $markers"
close $summary
