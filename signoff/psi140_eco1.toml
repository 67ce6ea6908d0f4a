include = ["signoff/psi140.limits.toml", "signoff/psi_sources.toml", "signoff/psi140_modes.toml", "signoff/psi_design.toml", "signoff/psi_eco1_workload.toml"]
design = "designs/psi140_eco1.json"

# The 140 MHz grade, routed layout
[files]
synth = "build/psi140/eco1/1_synth.v"
def = "build/psi140/8_eco1.def"
gds = "build/psi140/8_eco1.gds"

# Release 1.3: the functional ECO on the routed release database. No start
# cell moves, pins, pin order and outline stay those of the release, and the
# clock tree gains only the clocked cells of the except list.
[frozen]
start = "build/psi140/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
# Begin of the lines written by scripts/frozen_except.py from the patch
# Start cells that the new cones leave without load, which the ECO
# sweeps (208), the new flops (2) and the spare flops (94).
except = [
  "_28373_",
  "_28374_",
  "_28375_",
  "_28407_",
  "_28524_",
  "_29702_",
  "_29703_",
  "_29706_",
  "_29707_",
  "_29708_",
  "_29710_",
  "_29711_",
  "_29712_",
  "_29713_",
  "_29714_",
  "_29715_",
  "_29716_",
  "_29717_",
  "_29718_",
  "_29719_",
  "_29720_",
  "_29721_",
  "_29722_",
  "_29724_",
  "_29725_",
  "_29729_",
  "_29730_",
  "_29731_",
  "_29732_",
  "_29733_",
  "_29734_",
  "_29735_",
  "_29736_",
  "_29737_",
  "_29738_",
  "_29739_",
  "_29742_",
  "_29743_",
  "_29744_",
  "_29745_",
  "_29746_",
  "_29747_",
  "_29748_",
  "_29749_",
  "_29750_",
  "_29751_",
  "_29752_",
  "_29753_",
  "_29754_",
  "_29755_",
  "_29756_",
  "_29757_",
  "_29758_",
  "_29759_",
  "_29760_",
  "_29761_",
  "_29762_",
  "_29763_",
  "_29764_",
  "_29765_",
  "_29766_",
  "_29767_",
  "_29768_",
  "_29769_",
  "_29770_",
  "_29771_",
  "_29772_",
  "_29773_",
  "_29774_",
  "_29775_",
  "_29776_",
  "_29777_",
  "_29778_",
  "_29779_",
  "_29781_",
  "_29782_",
  "_29783_",
  "_29784_",
  "_29785_",
  "_29786_",
  "_29787_",
  "_29788_",
  "_29789_",
  "_29790_",
  "_29791_",
  "_29792_",
  "_29793_",
  "_29794_",
  "_29795_",
  "_29796_",
  "_29797_",
  "_29798_",
  "_29799_",
  "_29800_",
  "_29801_",
  "_29802_",
  "_29803_",
  "_29804_",
  "_29805_",
  "_29806_",
  "_29807_",
  "_29808_",
  "_29809_",
  "_29810_",
  "_29811_",
  "_29812_",
  "_29813_",
  "_29814_",
  "_29815_",
  "_29816_",
  "_29817_",
  "_29818_",
  "_29819_",
  "_29820_",
  "_29821_",
  "_29822_",
  "_29823_",
  "_29824_",
  "_29825_",
  "_29826_",
  "_29827_",
  "_29828_",
  "_29829_",
  "_29830_",
  "_29831_",
  "_29832_",
  "_29833_",
  "_29834_",
  "_29835_",
  "_29836_",
  "_29842_",
  "_29843_",
  "_29844_",
  "_29845_",
  "_29846_",
  "_29847_",
  "_29848_",
  "_29849_",
  "_29850_",
  "_29852_",
  "_29853_",
  "_29854_",
  "_29855_",
  "_29856_",
  "_29857_",
  "_29858_",
  "_29859_",
  "_29860_",
  "_29861_",
  "_29862_",
  "_29863_",
  "_29864_",
  "_29865_",
  "_29866_",
  "_29867_",
  "_29868_",
  "_29869_",
  "_29870_",
  "_29871_",
  "_29872_",
  "_29873_",
  "_29874_",
  "_29875_",
  "_29876_",
  "_29877_",
  "_29878_",
  "_29879_",
  "_29880_",
  "_29881_",
  "_29883_",
  "_29884_",
  "_29885_",
  "_29886_",
  "_29887_",
  "_29888_",
  "_29889_",
  "_29890_",
  "_29891_",
  "_29892_",
  "_29893_",
  "_29894_",
  "_29895_",
  "_29896_",
  "_29897_",
  "_29898_",
  "_29899_",
  "_29900_",
  "_29901_",
  "_29902_",
  "_29903_",
  "_29904_",
  "_29905_",
  "_29906_",
  "_29907_",
  "_29908_",
  "_29909_",
  "_29910_",
  "_55732_",
  "rebuffer7425",
  "rebuffer7429",
  "rebuffer7459",
  "rebuffer7460",
  "rebuffer7541",
  "rebuffer7542",
  "rebuffer7543",
  "rebuffer8058",
  "rebuffer8494",
  "rebuffer8727",
  "u_config.restart_armed$_DFF_PP0_",
  "u_ring_node.cfg_data[164]$_DFF_P_",
  "spare_00_sdfrbpq_1_a",
  "spare_00_sdfrbpq_1_b",
  "spare_01_sdfrbpq_1_a",
  "spare_01_sdfrbpq_1_b",
  "spare_02_sdfrbpq_1_a",
  "spare_02_sdfrbpq_1_b",
  "spare_03_sdfrbpq_1_a",
  "spare_03_sdfrbpq_1_b",
  "spare_04_sdfrbpq_1_a",
  "spare_04_sdfrbpq_1_b",
  "spare_05_sdfrbpq_1_a",
  "spare_05_sdfrbpq_1_b",
  "spare_06_sdfrbpq_1_a",
  "spare_06_sdfrbpq_1_b",
  "spare_07_sdfrbpq_1_a",
  "spare_07_sdfrbpq_1_b",
  "spare_08_sdfrbpq_1_a",
  "spare_08_sdfrbpq_1_b",
  "spare_09_sdfrbpq_1_a",
  "spare_09_sdfrbpq_1_b",
  "spare_10_sdfrbpq_1_a",
  "spare_10_sdfrbpq_1_b",
  "spare_11_sdfrbpq_1_a",
  "spare_11_sdfrbpq_1_b",
  "spare_12_sdfrbpq_1_a",
  "spare_12_sdfrbpq_1_b",
  "spare_13_sdfrbpq_1_a",
  "spare_13_sdfrbpq_1_b",
  "spare_14_sdfrbpq_1_a",
  "spare_14_sdfrbpq_1_b",
  "spare_15_sdfrbpq_1_a",
  "spare_15_sdfrbpq_1_b",
  "spare_16_sdfrbpq_1_a",
  "spare_16_sdfrbpq_1_b",
  "spare_17_sdfrbpq_1_a",
  "spare_17_sdfrbpq_1_b",
  "spare_18_sdfrbpq_1_a",
  "spare_18_sdfrbpq_1_b",
  "spare_19_sdfrbpq_1_a",
  "spare_19_sdfrbpq_1_b",
  "spare_20_sdfrbpq_1_a",
  "spare_20_sdfrbpq_1_b",
  "spare_21_sdfrbpq_1_a",
  "spare_21_sdfrbpq_1_b",
  "spare_22_sdfrbpq_1_a",
  "spare_22_sdfrbpq_1_b",
  "spare_23_sdfrbpq_1_a",
  "spare_23_sdfrbpq_1_b",
  "spare_24_sdfrbpq_1_a",
  "spare_24_sdfrbpq_1_b",
  "spare_25_sdfrbpq_1_a",
  "spare_25_sdfrbpq_1_b",
  "spare_26_sdfrbpq_1_a",
  "spare_26_sdfrbpq_1_b",
  "spare_27_sdfrbpq_1_a",
  "spare_27_sdfrbpq_1_b",
  "spare_28_sdfrbpq_1_a",
  "spare_28_sdfrbpq_1_b",
  "spare_29_sdfrbpq_1_a",
  "spare_29_sdfrbpq_1_b",
  "spare_30_sdfrbpq_1_a",
  "spare_30_sdfrbpq_1_b",
  "spare_31_sdfrbpq_1_a",
  "spare_31_sdfrbpq_1_b",
  "spare_32_sdfrbpq_1_a",
  "spare_32_sdfrbpq_1_b",
  "spare_33_sdfrbpq_1_a",
  "spare_33_sdfrbpq_1_b",
  "spare_34_sdfrbpq_1_a",
  "spare_34_sdfrbpq_1_b",
  "spare_35_sdfrbpq_1_a",
  "spare_35_sdfrbpq_1_b",
  "spare_36_sdfrbpq_1_a",
  "spare_36_sdfrbpq_1_b",
  "spare_37_sdfrbpq_1_a",
  "spare_37_sdfrbpq_1_b",
  "spare_38_sdfrbpq_1_a",
  "spare_38_sdfrbpq_1_b",
  "spare_39_sdfrbpq_1_a",
  "spare_39_sdfrbpq_1_b",
  "spare_40_sdfrbpq_1_a",
  "spare_40_sdfrbpq_1_b",
  "spare_41_sdfrbpq_1_a",
  "spare_41_sdfrbpq_1_b",
  "spare_42_sdfrbpq_1_a",
  "spare_42_sdfrbpq_1_b",
  "spare_43_sdfrbpq_1_a",
  "spare_43_sdfrbpq_1_b",
  "spare_44_sdfrbpq_1_a",
  "spare_44_sdfrbpq_1_b",
  "spare_45_sdfrbpq_1_a",
  "spare_45_sdfrbpq_1_b",
  "spare_46_sdfrbpq_1_a",
  "spare_46_sdfrbpq_1_b",
]
reason = "the ECO sweeps the start cells that its new cones leave without load, and adds clocked cells: the new registers of the patch and the flops of the spare groups"

# Goals of the patch: no start cell moves, none is removed but the swept
# ones, and at most 3 nets are rerouted for each of the 564 that the patch
# touches (new nets, spare tie nets, and the data, clock and scan nets of
# the changed and new registers).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 208

[[goal]]
figure = "nets_rerouted"
max = 1692

# End of the lines written by scripts/frozen_except.py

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
build = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb fault-sram-supply"
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb check-sram-supply-final"
needs = ["build/psi140/8_eco1.odb", "build/psi140/3_place.odb"]
says = "unfed strips"

[[fault]]
name = "scan_chain_swapped"
build = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb fault-scan-chain"
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb scan-sim-final"
needs = ["build/psi140/8_eco1.odb", "build/psi140/8_eco1.v"]
says = "SCAN FAIL chain 3"

[[fault]]
name = "reset_lost"
patch = "tests/faults/write_pointer_reset.patch"
command = "make GRADE=psi140 xcheck-rtl"
says = "XCHECK FAIL res_valid unknown"

[[fault]]
name = "port_slack_heavy_wires"
build = '''sed -i "s/^[*]C_UNIT .*/*C_UNIT 100 PF/" build/psi140/8_eco1_slow.spef'''
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb port-slack"
needs = ["build/psi140/8_eco1.odb", "build/psi140/8_eco1_slow.spef", "build/psi140/8_eco1_fast.spef"]
says = "port or loop slacks are negative or untimed"

[[fault]]
name = "handoff_pin_renamed"
build = '''make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb handoff-views && sed -i -e "s/^  PIN res_valid$/  PIN res_valid_lost/" -e "s/^  END res_valid$/  END res_valid_lost/" build/psi140/handoff_8_eco1/psi.lef'''
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb -o build/psi140/8_eco1.gds handoff"
needs = ["build/psi140/8_eco1.odb", "build/psi140/8_eco1.gds", "build/psi140/handoff_8_eco1/*"]
says = "port res_valid has no pin"

[[fault]]
name = "liberty_setup_moved"
build = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb handoff-views && python3 tests/liberty/alter_model.py build/psi140/handoff_8_eco1/psi_slow.lib build/liberty_fault && cp build/liberty_fault/psi_slow_moved.lib build/psi140/handoff_8_eco1/psi_slow.lib"
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb liberty-check"
says = "FAULT slow: pix_first rise setup_rising from clk"
needs = ["build/psi140/8_eco1.odb", "build/psi140/handoff_8_eco1/*"]

[[fault]]
name = "sram_lead_short"
build = '''sed -i "s/^set sram_clock_lead 0.6$/set sram_clock_lead 0.9/" flow/psi140.tcl'''
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb clock-report"
needs = ["build/psi140/8_eco1.odb", "build/psi140/8_eco1_slow.spef", "build/psi140/8_eco1_fast.spef"]
says = "SRAM clock lead short of 0.9 ns"

[[fault]]
name = "netlist_gate_inputs_swapped"
build = "python3 tests/faults/swap_gate_inputs.py build/psi140/8_eco1.v res_valid"
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb equiv-final"
needs = ["build/psi140/8_eco1.odb", "build/psi140/8_eco1.v", "build/psi140/eco1/hints/*"]
# The checker answers NOT-EQUIVALENT or, in some runs, leaves the faulty
# netlist undecided (INCONCLUSIVE). Either fails the check, which is
# what the fault must show.
says = "equiv-final] Error"

# Own checks of release 1.3
[[fault]]
name = "revision_pair_missing"
build = '''sed -i -e "/ revision_3_high /d" -e "/ revision_3_low /d" build/psi140/8_eco1.v'''
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb check-revision"
needs = ["build/psi140/8_eco1.odb", "build/psi140/8_eco1.v"]
says = "REVISION FAIL 30 revision cells, not 32"

[[fault]]
name = "loop_path_slower"
build = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb fault-slow-loop-path"
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb -o build/psi140/6_final.odb check-path-classes"
needs = ["build/psi140/8_eco1.odb", "build/psi140/8_eco1_slow.spef", "build/psi140/8_eco1_fast.spef", "build/psi140/6_final.odb", "build/psi140/6_final_slow.spef", "build/psi140/6_final_fast.spef"]
says = "CLASSES FAIL: loop"

[[fault]]
name = "abstract_pin_moved"
build = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb build/psi140/handoff_8_eco1/psi.lef && python3 tests/lef/alter_abstract.py build/psi140/handoff_8_eco1/psi.lef build/lef_fault && cp build/lef_fault/pin_moved.lef build/psi140/handoff_8_eco1/psi.lef"
command = "make GRADE=psi140 FINAL_STAGE=8_eco1 -o build/psi140/8_eco1.odb check-lef"
needs = ["build/psi140/8_eco1.odb", "build/psi140/handoff_8_eco1/*", "build/psi140/handoff/psi.lef"]
says = "LEF DIFFERENT: 1 difference"
