kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = "ahb_clk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["wlk*", "fill_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["mnt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["ahb_h*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_256x32 = 1.5

[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.5

[[goal]]
figure = "bench_peak_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_replay_latency_cycles"
max = 1

[[goal]]
figure = "bench_invalidate_cycles"
max = 136

[[goal]]
figure = "bench_mbist_cycles"
max = 10000

[[goal]]
figure = "die_area_um2"
min = 45200
max = 46500
