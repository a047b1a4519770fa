# Skardu-ELF sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling for synthesis: twice the planned 80,000 placed cells
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Gray-pointer and reset crossings, bounded by one core period
[timing]
max_delay_ns = 0.740

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# 1.35 GHz less 200 ppm
[[timing.clock]]
name = ["rxa_clk", "rxb_clk"]
modes = ["func"]
period_ns = 0.7405
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["txa_clk", "txb_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Receive data valid 220 ps either side of each forwarded rising edge at the pins
[[timing.port]]
name = ["rxa_data", "rxa_frame", "rxb_data", "rxb_frame"]
modes = ["func"]
input_ns = [0.220, 0.520]
against = "pin"

# Transmit lanes within 60 ps of the half-period offset from the inverted forwarded clock
[[timing.port]]
name = ["txa_data", "txa_frame", "txb_data", "txb_frame"]
modes = ["func"]
output_ns = [-0.310, 0.310]
against = "pin"

# Adapters beyond the PHY row: 480 ps outside, against the mean core clock arrival
[[timing.port]]
name = ["adpa_*", "adpb_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Scan shift at the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# A full frame slot drains in 1,024 cycles
[[goal]]
figure = "bench_drain_cycles"
max = 1024

# Barrier decision without contention
[[goal]]
figure = "bench_barrier_cycles"
max = 11

# Outline of the frozen netlist at 62% starting utilization, 1.25:1
[[goal]]
figure = "die_area_um2"
max = 41500
