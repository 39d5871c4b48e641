kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.435
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
max = 1781000
