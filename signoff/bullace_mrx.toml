include = "signoff/bullace_mrx.limits.toml"
design = "designs/bullace_mrx.json"

[files]
synth = "build/bullace_mrx/synth/netlist.v"
def = "build/bullace_mrx/final/final.def"
gds = "build/bullace_mrx/final/final.gds"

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
sdc = ["constraints/bullace_mrx/func.sdc"]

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

# both resets assert at once and release through a two-register synchronizer of their own clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.first_stage"]
reason = "core reset pin, asynchronous by the interface; released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_clock_reset.u_axi_reset_sync.first_stage"]
reason = "AXI reset pin, asynchronous by the interface; released through the AXI reset synchronizer"

# AXI4-Lite port bits that the register map does not use
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the slave ignores the protection type and address bits 1:0, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the widest writable field holds 12 bits, so write data bits 31:12 and the strobes of bytes 2 and 3 have nothing to write"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR and never EXOKAY, so bit 0 of each response is always 0"
