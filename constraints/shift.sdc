# Skardu-ELF scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# The clock mux at the root of each register clock selects scan_clk, and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set inputs [all_inputs -no_clocks]
set_input_delay -clock scan_clk -max 4000 $inputs
set_input_delay -clock scan_clk -min 0 $inputs
set_output_delay -clock scan_clk -max 4000 [all_outputs]
set_output_delay -clock scan_clk -min 0 [all_outputs]
