kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.435
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "tone_in_*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "tone_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tone_out_*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["tone_in_*", "upd_*", "reg_*"]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_max_latency_cycles"
max = 46

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "tones_per_symbol"
value = "8832 / bench_max_lane_interval_cycles"
min = 800

[[goal]]
figure = "bench_max_update_cycles_per_tone"
max = 100

[[goal]]
figure = "die_area_um2"
max = 9543000
