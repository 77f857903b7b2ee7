kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_window_cycles"
max = 56250

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "window_beyond_steering_cycles"
value = "bench_window_cycles - 65536 / bench_lanes"
max = 0

[[goal]]
figure = "latency_beyond_steering_cycles"
value = "bench_max_latency_cycles - 65536 / bench_lanes"
max = 96

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_bist_cycles"
max = 12000

# Die of the frozen outline at 52% starting utilization: at most 65,400 um2
# at two lanes and 79,702 um2 at four, on one line through both
[[goal]]
figure = "die_area_beyond_outline_um2"
value = "die_area_um2 - (51098 + 7151 * bench_lanes)"
max = 0
