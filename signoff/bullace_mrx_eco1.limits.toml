kind = "block"
kit = "ihp-sg13g2"
# top-level logic only, twice the estimate; each partition has its own limits
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, divided AXI4-Lite clock and its forwarded copy, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# sample input from the front end
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

# result output to the demapper
[[timing.port]]
name = ["result_ready"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

# AXI4-Lite configuration port, timed against the forwarded axi_aclk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
against = "pin"

# scan shift from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_symbol_cycles"
max = 576

# outline at RTL freeze: 3:2, within 7 mm2 with the partitions at 62%
[[goal]]
figure = "die_area_um2"
max = 7000000
