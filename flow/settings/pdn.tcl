# Power grid settings

# Straps
# M5 crosses the macros' M4 supply rails. M8 and M9 carry no signals, so they are dense, and wider
# over the macro arrays. M8 stays under its 2 um width limit and 1 um spacing to wide straps.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.2
set m8_pitch 5.4
set m8_macro_width 1.6
set m9_width 1.6
set m9_pitch 10.0
set m9_macro_width 3.2
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# Drop estimate
# Micro-bumps on a 40 um array, VDD and VSS on alternate sites, each on a 16 um M9 pad.
set bump_pitch 40.0
set bump_pad 16.0
set supply_volts 0.63
set cell_activity 0.1
set ir_limit_pct 2.0
set estimate_density 0.60
set estimate_clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
