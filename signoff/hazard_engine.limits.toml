# hazard_engine: the top, four hazard_strip instances and the top's own logic
kind = "block"
kit = "ihp-sg13g2"

# planned 9,000 cells of the top's own; ceiling at twice that
cells = 18000

[limits]
# 3% in total per rail, shared with hazard_strip (2.0%)
ir_drop_pct = 1.0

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

# clock from the processor's tree
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# elevation stream, west; the gridding block abuts
[[timing.port]]
name = ["elev_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

# score stream, east; the guidance interconnect is farther away
[[timing.port]]
name = ["score_*"]
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 40

# test, memory-test and all other ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# frame period at the minimum frame gap: 0.7 ms at 118 MHz
[[goal]]
figure = "bench_frame_cycles"
max = 82600

# sample in to score out, the largest the bench sees: 15 strip rows of 156 cycles plus 40 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 2380
