include = ["signoff/psi.limits.toml", "signoff/psi_sources.toml"]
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

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_ack", "u_config.cfg_want", "u_config.stat_req", "u_ring_node.cfg_req", "u_ring_node.stat_ack"]
reason = "request and acknowledge levels of the two four-phase handshakes and the core's request for a set, each into a psi_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_data"]
reason = "the applied set is held from before the request rises until the acknowledge returns; the core loads its bank only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.stat_data"]
reason = "the status word is held from before the request rises until the acknowledge returns; the ring loads it only on the synchronized request"

# Resets: asserted at any time, released through a two-flop synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, released through psi_reset_sync in their own clock"

# Own checks, each shown failing on a fault planted in a copy
# The copy's files do not keep their dates, so make is told with -o
# that the final database is up to date, which keeps it from rebuilding
# the layout over the planted fault.
[[fault]]
name = "floorplan_misplaced"
build = "cp tests/floorplan/misplaced.def build/psi/3_place.def"
command = "make -o build/psi/3_place.odb check-floorplan"
needs = ["build/psi/3_place.odb", "build/psi/3_place.def"]
says = "orientation: line SRAM u_linebuf.u_sram0.u_macro faces W"

[[fault]]
name = "sram_supply_vias_removed"
build = "make -o build/psi/6_final.odb fault-sram-supply"
command = "make -o build/psi/6_final.odb check-sram-supply-final"
needs = ["build/psi/6_final.odb", "build/psi/3_place.odb"]
says = "unfed strips"

[[fault]]
name = "scan_chain_swapped"
build = "make -o build/psi/6_final.odb fault-scan-chain"
command = "make -o build/psi/6_final.odb scan-sim-final"
needs = ["build/psi/6_final.odb", "build/psi/6_final.v"]
says = "SCAN FAIL chain 3"

[[fault]]
name = "reset_lost"
patch = "tests/faults/write_pointer_reset.patch"
command = "make xcheck-rtl"
says = "XCHECK FAIL res_valid unknown"

[[fault]]
name = "port_slack_heavy_wires"
build = '''sed -i "s/^[*]C_UNIT .*/*C_UNIT 100 PF/" build/psi/6_final_slow.spef'''
command = "make -o build/psi/6_final.odb port-slack"
needs = ["build/psi/6_final.odb", "build/psi/6_final_slow.spef", "build/psi/6_final_fast.spef"]
says = "port or loop slacks are negative or untimed"

[[fault]]
name = "handoff_pin_renamed"
build = '''make -o build/psi/6_final.odb handoff-views && sed -i -e "s/^  PIN res_valid$/  PIN res_valid_lost/" -e "s/^  END res_valid$/  END res_valid_lost/" build/psi/handoff/psi.lef'''
command = "make -o build/psi/6_final.odb -o build/psi/6_final.gds handoff"
needs = ["build/psi/6_final.odb", "build/psi/6_final.gds", "build/psi/handoff"]
says = "port res_valid has no pin"

[[fault]]
name = "liberty_setup_moved"
build = "make -o build/psi/6_final.odb handoff-views && python3 tests/liberty/alter_model.py build/psi/handoff/psi_slow.lib build/liberty_fault && cp build/liberty_fault/psi_slow_moved.lib build/psi/handoff/psi_slow.lib"
command = "make -o build/psi/6_final.odb liberty-check"
says = "FAULT slow: pix_first rise setup_rising from clk"
needs = ["build/psi/6_final.odb", "build/psi/handoff"]
