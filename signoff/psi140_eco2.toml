include = ["signoff/psi140.limits.toml", "signoff/psi_sources.toml", "signoff/psi140_modes.toml", "signoff/psi_design.toml", "signoff/psi140_eco2_workload.toml"]
design = "designs/psi140_eco2.json"

# The 140 MHz grade, routed layout
[files]
synth = "build/psi140/eco2/1_synth.v"
def = "build/psi140/10_eco2.def"
gds = "build/psi140/10_eco2.gds"

# Release 1.4: the metal-only ECO on the routed release 1.3 database. The
# base layers, pins, pin order, outline and clock tree stay those of release
# 1.3, and so do Via4 and every layer above it. The clock tree gains the one
# spare flop that holds the new flag.
[frozen]
start = "build/psi140/8_eco1.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_40_sdfrbpq_1_b"]
reason = "the spare flop of group 40 takes the gated clock of the sticky flags, whose register it joins as status bit 8"

# Goals: no cell is added, removed, moved or resized, and only the 34 nets
# that eco/mapping_psi140.txt names are rerouted (30 that its connections
# read or drive, and 4 more tie nets of groups 40 and 44 that give up inputs).

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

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
build = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb fault-sram-supply"
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb check-sram-supply-final"
needs = ["build/psi140/10_eco2.odb", "build/psi140/3_place.odb"]
says = "unfed strips"

[[fault]]
name = "scan_chain_swapped"
build = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb fault-scan-chain"
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb scan-sim-final"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2.v"]
says = "SCAN FAIL chain 3"

[[fault]]
name = "reset_lost"
patch = "tests/faults/write_pointer_reset.patch"
command = "make GRADE=psi140 xcheck-rtl"
says = "XCHECK FAIL res_valid unknown"

[[fault]]
name = "port_slack_heavy_wires"
build = '''sed -i "s/^[*]C_UNIT .*/*C_UNIT 100 PF/" build/psi140/10_eco2_slow.spef'''
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb port-slack"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2_slow.spef", "build/psi140/10_eco2_fast.spef"]
says = "port or loop slacks are negative or untimed"

[[fault]]
name = "handoff_pin_renamed"
build = '''make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb handoff-views && sed -i -e "s/^  PIN res_valid$/  PIN res_valid_lost/" -e "s/^  END res_valid$/  END res_valid_lost/" build/psi140/handoff_10_eco2/psi.lef'''
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb -o build/psi140/10_eco2.gds handoff"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2.gds", "build/psi140/handoff_10_eco2/*"]
says = "port res_valid has no pin"

[[fault]]
name = "liberty_setup_moved"
build = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb handoff-views && python3 tests/liberty/alter_model.py build/psi140/handoff_10_eco2/psi_slow.lib build/liberty_fault && cp build/liberty_fault/psi_slow_moved.lib build/psi140/handoff_10_eco2/psi_slow.lib"
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb liberty-check"
says = "FAULT slow: pix_first rise setup_rising from clk"
needs = ["build/psi140/10_eco2.odb", "build/psi140/handoff_10_eco2/*"]

[[fault]]
name = "sram_lead_short"
build = '''sed -i "s/^set sram_clock_lead 0.6$/set sram_clock_lead 0.9/" flow/psi140.tcl'''
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb clock-report"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2_slow.spef", "build/psi140/10_eco2_fast.spef"]
says = "SRAM clock lead short of 0.9 ns"

[[fault]]
name = "netlist_gate_inputs_swapped"
build = "python3 tests/faults/swap_gate_inputs.py build/psi140/10_eco2.v res_valid"
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb equiv-final"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2.v", "build/psi140/eco1/hints/*"]
# The checker answers NOT-EQUIVALENT or, in some runs, leaves the faulty
# netlist undecided (INCONCLUSIVE). Either fails the check, which is
# what the fault must show.
says = "equiv-final] Error"

# Own checks of release 1.3, on release 1.4
[[fault]]
name = "revision_pair_missing"
build = '''sed -i -e "/ revision_3_high /d" -e "/ revision_3_low /d" build/psi140/10_eco2.v'''
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb check-revision"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2.v"]
says = "REVISION FAIL 30 revision cells, not 32"

[[fault]]
name = "loop_path_slower"
build = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb fault-slow-loop-path"
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb -o build/psi140/8_eco1.odb check-path-classes"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2_slow.spef", "build/psi140/10_eco2_fast.spef", "build/psi140/8_eco1.odb", "build/psi140/8_eco1_slow.spef", "build/psi140/8_eco1_fast.spef"]
says = "CLASSES FAIL: loop"

[[fault]]
name = "abstract_pin_moved"
build = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb build/psi140/handoff_10_eco2/psi.lef && python3 tests/lef/alter_abstract.py build/psi140/handoff_10_eco2/psi.lef build/lef_fault && cp build/lef_fault/pin_moved.lef build/psi140/handoff_10_eco2/psi.lef"
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb check-lef"
needs = ["build/psi140/10_eco2.odb", "build/psi140/handoff_10_eco2/*", "build/psi140/handoff_8_eco1/psi.lef"]
says = "LEF DIFFERENT: 1 difference"

# Own checks of release 1.4
[[fault]]
name = "mapping_missing_net"
build = "cp tests/mapping/missing_net.txt eco/mapping_psi140.txt"
command = "make GRADE=psi140 -o build/psi140/8_eco1.odb check-mapping"
needs = ["build/psi140/8_eco1.odb", "build/psi140/8_eco1.v"]
says = "u_ring_node.length_refused: no such net"

[[fault]]
name = "spare_used_unmapped"
build = 'sed -i "s/spare_12_nand2_1_a (.A(spare_12_tielo_a_net)/spare_12_nand2_1_a (.A(_00001_)/" build/psi140/10_eco2.v'
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb spare-census"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2.v"]
says = "spare_12_nand2_1_a: used but not in the mapping"

[[fault]]
name = "metal5_square_added"
build = "$PYTHON_EXE tests/gds/add_square.py build/psi140/10_eco2.gds --layer 67/0 --at 1200 600"
command = "make GRADE=psi140 FINAL_STAGE=10_eco2 -o build/psi140/10_eco2.odb -o build/psi140/10_eco2.gds -o build/psi140/8_eco1.odb -o build/psi140/8_eco1.gds compare-gds"
needs = ["build/psi140/10_eco2.odb", "build/psi140/10_eco2.gds", "build/psi140/8_eco1.odb", "build/psi140/8_eco1.gds"]
says = "Metal5.drawing 67/0: forbidden layer changed"
