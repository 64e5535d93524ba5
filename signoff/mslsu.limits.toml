# MSLSU sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis estimates for the macros
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Register-file interface
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# L1 interface
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# L2 link, on the fabric clock
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock, reset and test pins in functional mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Metadata hit from the request port to the L1 request port
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 8

# A single-channel 32-lane instruction every 32 / LANES cycles on metadata hits
[[goal]]
figure = "lane_throughput_ratio"
value = "bench_instruction_interval_cycles * bench_lanes / 32"
max = 1.0

# Outline at 53% starting utilization and 3:2, set at the RTL freeze (die 182.682 x 271.890 um)
[[goal]]
figure = "die_area_um2"
min = 49620
max = 49670
