include = "signoff/psi.limits.toml"
design = "design.json"

[files]
synth = "build/psi/1_synth.v"
def = "build/psi/6_final.def"
gds = "build/psi/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/psi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psi_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and chains are inserted after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
