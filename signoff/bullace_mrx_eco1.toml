include = "signoff/bullace_mrx_eco1.limits.toml"
design = "eco/bullace_mrx_eco1.json"

[files]
synth = "build/bullace_mrx_eco1/synth/netlist.v"
def = "build/bullace_mrx_eco1/final/final.def"
gds = "build/bullace_mrx_eco1/final/final.gds"

# The ECO keeps the release 1.1 top as it was routed and signed off: its placement, pins, outline and
# clock tree. The exceptions are the swept gates of the two read data bits' old next state, which the
# ECO stage lists in its swept.txt, and the four new write registers on leaves of the AXI clock's tree.
[frozen]
start = "build/bullace_mrx/final/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["hold95153", "hold96195", "hold96217", "u_axi_config._0895_", "u_axi_config._0896_",
          "u_axi_config._0898_", "u_axi_config._0902_", "u_axi_config._0903_", "u_axi_config._0906_",
          "u_axi_config._0907_", "u_axi_config._0908_", "u_axi_config._0912_", "u_axi_config._0913_",
          "u_axi_config._0914_", "u_axi_config._0915_", "u_axi_config._0916_", "u_axi_config._0917_",
          "u_axi_config._0918_", "u_axi_config._0919_", "u_axi_config._0920_",
          "u_axi_config.write_value[12]$_DFF_PN0_", "u_axi_config.write_value[13]$_DFF_PN0_",
          "u_axi_config.write_value[14]$_DFF_PN0_", "u_axi_config.write_value[15]$_DFF_PN0_"]
reason = "the gates of the two read data bits' old next state and their hold buffers read nothing after the patch and are swept; the four new write registers are clocked from leaves of the AXI clock's tree"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "detect_partition"
lef = "build/detect_partition/views/detect_partition.lef"
gds = "build/detect_partition/final/final.gds"
lib = { slow = "build/detect_partition/views/detect_partition_slow.lib", typical = "build/detect_partition/views/detect_partition_typ.lib", fast = "build/detect_partition/views/detect_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bullace_mrx/func.sdc", "constraints/bullace_mrx_eco1/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bullace_mrx/shift.sdc"]

# scan ports in the functional mode, where they carry no data
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties the scan outputs low"

# The core reset is sampled by its synchronizer, whose output reaches every region through the reset
# pipelines (u_reset_*), registers within clk, so the pin crosses into the core at the first stage only.
# The AXI reset is sampled in the same way by two registers of the AXI clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.first_stage"]
reason = "core reset pin, asynchronous by the interface; sampled by the core reset synchronizer, which alone takes it as data, both edges then passing through the reset pipelines on clk"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_clock_reset.u_axi_reset_sync.first_stage"]
reason = "AXI reset pin, asynchronous by the interface; released through the AXI reset synchronizer"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches that the scan stitch places where a chain passes from one clock branch to another; each only feeds a scan data input, which scan_en = 0 deselects in functional mode"

# AXI4-Lite port bits that the register map does not use
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the slave ignores the protection type and address bits 1:0, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the widest writable field holds 16 bits (a counter's subtracted value), so write data bits 31:16 and the strobes of bytes 2 and 3 have nothing to write"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR and never EXOKAY, so bit 0 of each response is always 0"

# twiddle ROM entries that no stage addresses
[[coverage.exclude]]
module = "fft_twiddle_rom"
text = ["8'd65:", "8'd67:", "8'd71:", "8'd73:", "8'd77:", "8'd79:", "8'd83:", "8'd85:",
        "8'd89:", "8'd91:", "8'd95:", "8'd97:", "8'd101:", "8'd103:", "8'd107:", "8'd109:",
        "8'd113:", "8'd115:", "8'd119:", "8'd121:", "8'd125:", "8'd127:", "8'd128:", "8'd130:",
        "8'd131:", "8'd133:", "8'd134:", "8'd136:", "8'd137:", "8'd139:", "8'd140:", "8'd142:",
        "8'd143:", "8'd145:", "8'd146:", "8'd148:", "8'd149:", "8'd151:", "8'd152:", "8'd154:",
        "8'd155:", "8'd157:", "8'd158:", "8'd160:", "8'd161:", "8'd163:", "8'd164:", "8'd166:",
        "8'd167:", "8'd169:", "8'd170:", "8'd172:", "8'd173:", "8'd175:", "8'd176:", "8'd178:",
        "8'd179:", "8'd181:", "8'd182:", "8'd184:", "8'd185:", "8'd187:", "8'd188:",
        "default:"]
reason = "the stages select only the exponents n, 2n and 3n for n below 64 (n times 4 or 16 in the later stage pairs). No other exponent from 64 to 189, and never the default, is selected, although the generated table holds every exponent up to 189"

# Power is taken on the sustained workload over the bench's throughput window, from the first result of
# symbol 17 to the last of symbol 54, so that acquisition and the final drain are left out.
[power]
workload = "test=workload"
mode = "func"
from_ns = 73827
to_ns = 219446

# The ECO's own targets: no start cell moved but a resized one, a bound on the cells that it adds, and
# the release 1.1 top's sign-off figures held within the sign-off record's 2%.
[[goal]]
figure = "cells_moved_not_resized"
value = "cells_moved - cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "setup_slack_ns"
min = 0.2682

[[goal]]
figure = "hold_slack_ns"
min = 0.0974

[[goal]]
figure = "clock_latency_ns"
max = 2.6956

[[goal]]
figure = "clock_skew_ns"
max = 1.4994

[[goal]]
figure = "port_skew_ns"
max = 1.0206

[[goal]]
figure = "ir_drop_pct"
max = 0.1458

[[goal]]
figure = "drc_violations"
max = 0
