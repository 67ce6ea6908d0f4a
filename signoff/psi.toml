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
# The platform's copy of the SRAM Liberty limits the outputs to a load that no
# net meets, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and chains are inserted after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
