include = ["signoff/psi.limits.toml", "signoff/psi_sources.toml", "signoff/psi_modes.toml", "signoff/psi_design.toml", "signoff/psi_workload.toml"]
design = "design.json"

# The 115 MHz grade, filled: the routed database with diodes at six inputs,
# decap cells and metal fill. Activ fill is in the GDS alone.
[files]
synth = "build/psi/1_synth.v"
def = "build/psi/7_fill.def"
gds = "build/psi/7_fill.gds"

[frozen]
start = "build/psi/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

[decks]
density = true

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
build = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb fault-sram-supply"
command = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb check-sram-supply-final"
needs = ["build/psi/7_fill.odb", "build/psi/3_place.odb"]
says = "unfed strips"

[[fault]]
name = "scan_chain_swapped"
build = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb fault-scan-chain"
command = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb scan-sim-final"
needs = ["build/psi/7_fill.odb", "build/psi/7_fill.v"]
says = "SCAN FAIL chain 3"

[[fault]]
name = "reset_lost"
patch = "tests/faults/write_pointer_reset.patch"
command = "make xcheck-rtl"
says = "XCHECK FAIL res_valid unknown"

[[fault]]
name = "port_slack_heavy_wires"
build = '''sed -i "s/^[*]C_UNIT .*/*C_UNIT 100 PF/" build/psi/7_fill_slow.spef'''
command = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb port-slack"
needs = ["build/psi/7_fill.odb", "build/psi/7_fill_slow.spef", "build/psi/7_fill_fast.spef"]
says = "port or loop slacks are negative or untimed"

[[fault]]
name = "handoff_pin_renamed"
build = '''make FINAL_STAGE=7_fill -o build/psi/7_fill.odb handoff-views && sed -i -e "s/^  PIN res_valid$/  PIN res_valid_lost/" -e "s/^  END res_valid$/  END res_valid_lost/" build/psi/handoff_7_fill/psi.lef'''
command = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb -o build/psi/7_fill.gds handoff"
needs = ["build/psi/7_fill.odb", "build/psi/7_fill.gds", "build/psi/handoff_7_fill/*"]
says = "port res_valid has no pin"

[[fault]]
name = "liberty_setup_moved"
build = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb handoff-views && python3 tests/liberty/alter_model.py build/psi/handoff_7_fill/psi_slow.lib build/liberty_fault && cp build/liberty_fault/psi_slow_moved.lib build/psi/handoff_7_fill/psi_slow.lib"
command = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb liberty-check"
says = "FAULT slow: pix_first rise setup_rising from clk"
needs = ["build/psi/7_fill.odb", "build/psi/handoff_7_fill/*"]

[[fault]]
name = "input_diode_lost"
build = '''make FINAL_STAGE=7_fill -o build/psi/7_fill.odb handoff-views && sed -i "/^  PIN scan_in\[2\]$/,/^  END scan_in\[2\]$/{/ANTENNADIFFAREA/d}" build/psi/handoff_7_fill/psi.lef'''
command = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb antenna-margins"
needs = ["build/psi/7_fill.odb", "build/psi/handoff_7_fill/*"]
says = "FAULT scan_in[2]: ratio"

# Revision register of its tie pairs
[[fault]]
name = "revision_pair_missing"
build = '''sed -i -e "/ revision_3_high /d" -e "/ revision_3_low /d" build/psi/7_fill.v'''
command = "make FINAL_STAGE=7_fill -o build/psi/7_fill.odb check-revision"
needs = ["build/psi/7_fill.odb", "build/psi/7_fill.v"]
says = "REVISION FAIL 30 revision cells, not 32"
