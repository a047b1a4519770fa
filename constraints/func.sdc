# Skardu-ELF functional mode

set period 740

# Core clock
create_clock -name core_clk -period $period [get_ports core_clk]

# Receive clocks, forwarded by each die
create_clock -name rxa_clk -period $period [get_ports rxa_clk]
create_clock -name rxb_clk -period $period [get_ports rxb_clk]

# Transmit clocks
# Each is core_clk inverted by its clock_forward cell and leaves on its own port.
create_generated_clock -name txa_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports txa_clk]
create_generated_clock -name txb_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports txb_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode off
# Functional operation holds both low, so the clock muxes pass the functional clocks and every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the scan clock low and leaves the chains alone in functional operation.
# Chain inputs are read only while scan_en is high.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has a typical view only, so it takes a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Receive lanes
# Data is valid from 220 ps before to 220 ps after each rising edge of the forwarded clock at the pins.
set rxa_lanes [get_ports {rxa_data[*] rxa_frame}]
set rxb_lanes [get_ports {rxb_data[*] rxb_frame}]
set_input_delay -clock rxa_clk -max 520 $rxa_lanes
set_input_delay -clock rxa_clk -min 220 $rxa_lanes
set_input_delay -clock rxb_clk -max 520 $rxb_lanes
set_input_delay -clock rxb_clk -min 220 $rxb_lanes

# Transmit lanes
# The lanes launch on the rising edge of core_clk, which is the falling edge of tx*_clk, and the die
# samples on the next rising edge of tx*_clk, half a period later. The default relations already
# judge the lanes against that falling edge: setup captures at the rising edge 370 ps after launch,
# so -max 310 lets data trail the falling edge by at most 60 ps, and hold checks the rising edge
# 370 ps before launch, so -min -310 lets data lead it by at most 60 ps. No multicycle is set: 0 for
# setup and -1 for hold would move both checks one period earlier, which suits only a window given
# against the launching edge, as for a clock forwarded without inversion.
set txa_lanes [get_ports {txa_data[*] txa_frame}]
set txb_lanes [get_ports {txb_data[*] txb_frame}]
set_output_delay -clock txa_clk -max 310 $txa_lanes
set_output_delay -clock txa_clk -min -310 $txa_lanes
set_output_delay -clock txb_clk -max 310 $txb_lanes
set_output_delay -clock txb_clk -min -310 $txb_lanes

# Adapter ports
# Budgets count from the mean core_clk arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set adapter_inputs [get_ports {adpa_in_flit[*] adpa_in_valid adpa_out_ready adpb_in_flit[*] adpb_in_valid adpb_out_ready}]
set adapter_outputs [get_ports {adpa_in_ready adpa_out_flit[*] adpa_out_valid adpb_in_ready adpb_out_flit[*] adpb_out_valid}]
set_input_delay {*}$outside -max 480 $adapter_inputs
set_input_delay {*}$outside -min 0 $adapter_inputs
set_output_delay {*}$outside -max 480 $adapter_outputs
set_output_delay {*}$outside -min 0 $adapter_outputs

# Scan outputs
# Each carries the last flop of its chain, which nobody observes in functional operation, so its
# paths are cut. The tester reads the chains only in the shift mode. Chains 0 to 13 end in core_clk
# flops and chains 14 and 15 in the receive domains, so each output names its own chain's clock.
set_output_delay -clock core_clk 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay -clock rxa_clk 0 [get_ports {scan_out[14]}]
set_output_delay -clock rxb_clk 0 [get_ports {scan_out[15]}]
set_false_path -to [get_ports {scan_out[*]}]

# Receive FIFO crossings
# Gray pointers, FIFO words and synchronized reset status pass between each receive clock and
# core_clk only through two-stage synchronizers or words that a synchronized pointer qualifies.
# The bound of one period keeps a word and its pointer in order, and hold does not apply.
foreach receive {rxa_clk rxb_clk} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks $receive] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $receive] -to [get_clocks core_clk]
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $receive]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $receive]
}

# Asynchronous resets
# Each is asserted at any time and released through a reset synchronizer in its own domain.
set resets [get_ports {core_rst_n rxa_rst_n rxb_rst_n}]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
