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
