# hazard_strip: the strip instance, hardened and placed four times in hazard_engine
kind = "block"
kit = "ihp-sg13g2"

# planned 16,000 cells; ceiling at twice that
cells = 32000

[limits]
# 3% in total per rail, shared with hazard_engine (1.0%)
ir_drop_pct = 2.0

# outline at RTL freeze: 52% utilization at 3:1, 2,251.7 x 767.3 um with its margins
[[goal]]
figure = "die_area_um2"
max = 1730000

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
