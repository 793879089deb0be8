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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties the scan outputs low"
