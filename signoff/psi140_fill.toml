include = ["signoff/psi140.limits.toml", "signoff/psi_sources.toml", "signoff/psi140_modes.toml", "signoff/psi_design.toml", "signoff/psi140_workload.toml"]
design = "designs/psi140.json"

# The 140 MHz grade, filled: the routed database with diodes at the exposed
# inputs, decap cells and metal fill. Activ fill is in the GDS alone.
[files]
synth = "build/psi140/1_synth.v"
def = "build/psi140/7_fill.def"
gds = "build/psi140/7_fill.gds"

[frozen]
start = "build/psi140/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

[decks]
density = true

# Own checks, each shown failing on a fault planted in a copy
# The copy's files do not keep their dates, so make is told with -o
# that the final database is up to date, which keeps it from rebuilding
# the layout over the planted fault.
[[fault]]
name = "floorplan_misplaced"
build = "cp tests/floorplan/misplaced.def build/psi140/3_place.def"
command = "make GRADE=psi140 -o build/psi140/3_place.odb check-floorplan"
needs = ["build/psi140/3_place.odb", "build/psi140/3_place.def"]
says = "orientation: line SRAM u_linebuf.u_sram0.u_macro faces W"

[[fault]]
name = "sram_supply_vias_removed"
build = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb fault-sram-supply"
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb check-sram-supply-final"
needs = ["build/psi140/7_fill.odb", "build/psi140/3_place.odb"]
says = "unfed strips"

[[fault]]
name = "scan_chain_swapped"
build = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb fault-scan-chain"
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb scan-sim-final"
needs = ["build/psi140/7_fill.odb", "build/psi140/7_fill.v"]
says = "SCAN FAIL chain 3"

[[fault]]
name = "reset_lost"
patch = "tests/faults/write_pointer_reset.patch"
command = "make GRADE=psi140 xcheck-rtl"
says = "XCHECK FAIL res_valid unknown"

[[fault]]
name = "port_slack_heavy_wires"
build = '''sed -i "s/^[*]C_UNIT .*/*C_UNIT 100 PF/" build/psi140/7_fill_slow.spef'''
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb port-slack"
needs = ["build/psi140/7_fill.odb", "build/psi140/7_fill_slow.spef", "build/psi140/7_fill_fast.spef"]
says = "port or loop slacks are negative or untimed"

[[fault]]
name = "handoff_pin_renamed"
build = '''make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb handoff-views && sed -i -e "s/^  PIN res_valid$/  PIN res_valid_lost/" -e "s/^  END res_valid$/  END res_valid_lost/" build/psi140/handoff_7_fill/psi.lef'''
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb -o build/psi140/7_fill.gds handoff"
needs = ["build/psi140/7_fill.odb", "build/psi140/7_fill.gds", "build/psi140/handoff_7_fill/*"]
says = "port res_valid has no pin"

[[fault]]
name = "liberty_setup_moved"
build = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb handoff-views && python3 tests/liberty/alter_model.py build/psi140/handoff_7_fill/psi_slow.lib build/liberty_fault && cp build/liberty_fault/psi_slow_moved.lib build/psi140/handoff_7_fill/psi_slow.lib"
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb liberty-check"
says = "FAULT slow: pix_first rise setup_rising from clk"
needs = ["build/psi140/7_fill.odb", "build/psi140/handoff_7_fill/*"]

[[fault]]
name = "input_diode_lost"
build = '''make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb handoff-views && sed -i "/^  PIN scan_in\[2\]$/,/^  END scan_in\[2\]$/{/ANTENNADIFFAREA/d}" build/psi140/handoff_7_fill/psi.lef'''
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb antenna-margins"
needs = ["build/psi140/7_fill.odb", "build/psi140/handoff_7_fill/*"]
says = "FAULT scan_in[2]: ratio"

[[fault]]
name = "sram_lead_short"
build = '''sed -i "s/^set sram_clock_lead 0.6$/set sram_clock_lead 0.9/" flow/psi140.tcl'''
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb clock-report"
needs = ["build/psi140/7_fill.odb", "build/psi140/7_fill_slow.spef", "build/psi140/7_fill_fast.spef"]
says = "SRAM clock lead short of 0.9 ns"

[[fault]]
name = "netlist_gate_inputs_swapped"
build = "python3 tests/faults/swap_gate_inputs.py build/psi140/7_fill.v res_valid"
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb equiv-final"
needs = ["build/psi140/7_fill.odb", "build/psi140/7_fill.v", "build/psi140/hints/*"]
# The checker answers NOT-EQUIVALENT or, in some runs, leaves the faulty
# netlist undecided (INCONCLUSIVE). Either fails the check, which is
# what the fault must show.
says = "equiv-final] Error"

# Revision register of its tie pairs
[[fault]]
name = "revision_pair_missing"
build = '''sed -i -e "/ revision_3_high /d" -e "/ revision_3_low /d" build/psi140/7_fill.v'''
command = "make GRADE=psi140 FINAL_STAGE=7_fill -o build/psi140/7_fill.odb check-revision"
needs = ["build/psi140/7_fill.odb", "build/psi140/7_fill.v"]
says = "REVISION FAIL 30 revision cells, not 32"
