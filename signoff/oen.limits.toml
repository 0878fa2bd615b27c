# Kimball-OEN order encoder, flat block: the specification's limits
kind = "block"
kit = "asap7"

# the first estimate was about 50,000 cells; trial synthesis of the full function
# gave about 105,000, which is now the planned size; synthesis may reach 1.5 times this
cells = 100000

[limits]
# static drop of 3% per rail at 1.25 times the workload's power;
# drop is linear in current, so 3 / 1.25 = 2.4% at the workload's power
ir_drop_pct = 2.4

[power]
# every macro counted as reading every cycle
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# ports, by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# test pins: half the TCK period, and half the shift period
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port while scan shifts
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_egress_bytes_per_cycle"
min = 31.5

[[goal]]
figure = "bench_first_byte_latency_cycles"
max = 13

# outline fixed at RTL freeze: 154.44 x 308.88 um, a tall 2:1 die at 46% utilization
[[goal]]
figure = "die_area_um2"
min = 47703
max = 47704

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.99
max = 2.01
