include = ["signoff/psi.limits.toml", "signoff/psi_sources.toml", "signoff/psi_modes.toml", "signoff/psi_design.toml", "signoff/psi_workload.toml"]
design = "design.json"

[files]
synth = "build/psi/1_synth.v"
def = "build/psi/6_final.def"
gds = "build/psi/6_final.gds"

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
needs = ["build/psi/6_final.odb", "build/psi/6_final.gds", "build/psi/handoff/*"]
says = "port res_valid has no pin"

[[fault]]
name = "liberty_setup_moved"
build = "make -o build/psi/6_final.odb handoff-views && python3 tests/liberty/alter_model.py build/psi/handoff/psi_slow.lib build/liberty_fault && cp build/liberty_fault/psi_slow_moved.lib build/psi/handoff/psi_slow.lib"
command = "make -o build/psi/6_final.odb liberty-check"
says = "FAULT slow: pix_first rise setup_rising from clk"
needs = ["build/psi/6_final.odb", "build/psi/handoff/*"]

# Revision register of its tie pairs
[[fault]]
name = "revision_pair_missing"
build = '''sed -i -e "/ revision_3_high /d" -e "/ revision_3_low /d" build/psi/6_final.v'''
command = "make -o build/psi/6_final.odb check-revision"
needs = ["build/psi/6_final.odb", "build/psi/6_final.v"]
says = "REVISION FAIL 30 revision cells, not 32"
