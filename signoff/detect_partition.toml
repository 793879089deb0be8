include = "signoff/detect_partition.limits.toml"
design = "designs/detect_partition.json"

[files]
synth = "build/detect_partition/synth/netlist.v"
def = "build/detect_partition/final/final.def"
gds = "build/detect_partition/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/detect_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/detect_partition/shift.sdc"]

# port budgets: each side of the boundary owns half of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

# scan shift from the top's chains
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the top drives each input from a buffer beside the pin and loads each output with one register
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties the scan outputs low"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches that the scan stitch places where a chain passes from one clock branch to another; each only feeds a scan data input, which scan_en = 0 deselects in functional mode"

# Power is taken on the real-time run, which offers one tone every 18 cycles as the top's sustained
# workload feeds each partition (the workload run offers tones as fast as tone_ready allows). The window
# starts at the first result with weights, once the first refresh has factors in use, and ends at the
# last result.
[power]
workload = "test=realtime"
mode = "func"
from_ns = 49845
to_ns = 106839

# the top's synchronized core reset asserts at once and releases through a two-register synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_stages.first_stage", "reset_stages.second_stage"]
reason = "core reset pin, synchronous to clk at the top; it clears the partition at once and is released through the partition's own reset synchronizer"
