kind = "block"
kit = "ihp-sg13g2"
# twice the estimate at two pipes
cells = 46000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock and scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# detection latency, tone input to result output
[[goal]]
figure = "bench_latency_cycles"
max = 40

# sustained detection rate: a partition's 32 tones within one 576-cycle symbol
[[goal]]
figure = "bench_tone_cycles"
max = 18
