# Skardu-ELF scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# The clock mux at the root of each register clock selects scan_clk, and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Functional clocks held low
# The tester holds the functional clock inputs low while it shifts, as it holds scan_clk low in
# functional operation.
set_case_analysis 0 [get_ports {core_clk rxa_clk rxb_clk}]

# Resets held inactive
# The tester keeps every reset deasserted while it shifts, so the asynchronous reset inputs carry no
# recovery or removal timing in this mode.
set_case_analysis 1 [get_ports {core_rst_n rxa_rst_n rxb_rst_n}]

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

# Tester ports
# Budgets count from the mean scan_clk arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# Functional capture pins
# With scan_en high every scan flop takes SI and every clock gate passes its clock, so nothing is
# captured through a flop's D or a gate's enable while the chains shift. These pins' paths are cut.
# The scan shift simulation drives every functional input with new random values on each shift
# cycle and still reads every pattern back unchanged.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
