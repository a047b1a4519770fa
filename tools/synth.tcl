# Skardu-ELF synthesis

# Inputs from the make include
set platform $env(PLATFORM_DIR)
set out_dir $env(SYNTH_DIR)
set top $env(TOP)
set lib_dir $platform/lib/NLDM

# Libraries, slow corner
# RVT comes first: it gives the time unit, the flops and the clock gates. LVT and SLVT serve late paths.
set vts {RVT LVT SLVT}
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Barred cells
# Flops stay plain DFFHQN in RVT, so that each one can become SDFHx1_ASAP7_75t_R, which also has QN only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the equivalence and RTL
# checks pair them and the scan swap sees a plain flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $env(THREADS)

# Design
read_rtl -top $top -parameter NUM_DIES=$env(NUM_DIES) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Leave the transmit lanes untimed here
# They come straight from registers, and their forwarded clocks are matched to them only once the
# clock tree is built. Timed with ideal clocks they miss by far, which would relax core_clk.
set_false_path -to [get_ports {txa_data[*] txa_frame txb_data[*] txb_frame}]

# Time the adapter budgets from the registers' clock edge
# Sign-off counts them from the mean core_clk arrival at the registers. Before the tree exists a
# virtual clock of the same period stands for that arrival; on core_clk itself the tree's estimated
# depth would be charged to every adapter path.
create_clock -name core_registers -period 740
set adapter_inputs [get_ports {adpa_in_flit[*] adpa_in_valid adpa_out_ready adpb_in_flit[*] adpb_in_valid adpb_out_ready}]
set adapter_outputs [get_ports {adpa_in_ready adpa_out_flit[*] adpa_out_valid adpb_in_ready adpb_out_flit[*] adpb_out_valid}]
unset_input_delay $adapter_inputs
unset_output_delay $adapter_outputs
set_input_delay -clock core_registers -max 480 $adapter_inputs
set_input_delay -clock core_registers -min 0 $adapter_inputs
set_output_delay -clock core_registers -max 480 $adapter_outputs
set_output_delay -clock core_registers -min 0 $adapter_outputs
set_clock_uncertainty -setup 22 [get_clocks core_registers]
set_clock_uncertainty -hold 8 [get_clocks core_registers]

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Count instances by threshold
set counts [dict create R 0 L 0 SL 0 macro 0]
set areas [dict create R 0.0 L 0.0 SL 0.0 macro 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { set tag macro }
  dict incr counts $tag
  dict set areas $tag [expr {[dict get $areas $tag] + [get_property $cell area]}]
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set mix [open $out_dir/vt_mix.rpt w]
puts $mix [format "%-6s %8s %7s %10s" vt cells share area_um2]
foreach tag {R L SL} {
  puts $mix [format "%-6s %8d %6.1f%% %10.1f" $tag [dict get $counts $tag] \
    [expr {100.0 * [dict get $counts $tag] / max($total, 1)}] [dict get $areas $tag]]
}
puts $mix [format "%-6s %8d %7s %10.1f" macro [dict get $counts macro] "" [dict get $areas macro]]
close $mix

write_netlist $out_dir/$top.v
