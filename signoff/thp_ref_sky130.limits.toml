kind = "block"
kit = "sky130hd"
cells = 172000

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

[[goal]]
figure = "bench_max_latency_cycles"
max = 46

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
