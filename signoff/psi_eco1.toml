include = ["signoff/psi.limits.toml", "signoff/psi_sources.toml", "signoff/psi_modes.toml", "signoff/psi_design.toml", "signoff/psi_eco1_workload.toml"]
design = "designs/psi_eco1.json"

[files]
synth = "build/psi/eco1/1_synth.v"
def = "build/psi/8_eco1.def"
gds = "build/psi/8_eco1.gds"

# Release 1.3: the functional ECO on the routed release database. No start
# cell moves, pins, pin order and outline stay those of the release, and the
# clock tree gains only the clocked cells of the except list.
[frozen]
start = "build/psi/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
# Begin of the lines written by scripts/frozen_except.py from the patch
# Start cells that the new cones leave without load, which the ECO
# sweeps (213), the new flops (2) and the spare flops (94).
except = [
  "_28121_",
  "_28124_",
  "_28125_",
  "_28130_",
  "_28132_",
  "_28135_",
  "_28136_",
  "_29304_",
  "_29306_",
  "_29307_",
  "_29308_",
  "_29309_",
  "_29310_",
  "_29311_",
  "_29312_",
  "_29313_",
  "_29314_",
  "_29315_",
  "_29316_",
  "_29317_",
  "_29318_",
  "_29319_",
  "_29320_",
  "_29321_",
  "_29322_",
  "_29323_",
  "_29324_",
  "_29325_",
  "_29326_",
  "_29327_",
  "_29330_",
  "_29331_",
  "_29332_",
  "_29333_",
  "_29334_",
  "_29486_",
  "_29487_",
  "_29488_",
  "_29489_",
  "_29490_",
  "_29491_",
  "_29492_",
  "_29493_",
  "_29494_",
  "_29495_",
  "_29496_",
  "_29497_",
  "_29498_",
  "_29499_",
  "_29500_",
  "_29502_",
  "_29503_",
  "_29504_",
  "_29505_",
  "_29506_",
  "_29507_",
  "_29508_",
  "_29509_",
  "_29510_",
  "_29511_",
  "_29512_",
  "_29513_",
  "_29514_",
  "_29515_",
  "_29516_",
  "_29517_",
  "_29518_",
  "_29519_",
  "_29520_",
  "_29521_",
  "_29522_",
  "_29523_",
  "_29524_",
  "_29525_",
  "_29526_",
  "_29527_",
  "_29528_",
  "_29529_",
  "_29530_",
  "_29531_",
  "_29532_",
  "_29533_",
  "_29534_",
  "_29535_",
  "_29536_",
  "_29537_",
  "_29538_",
  "_29539_",
  "_29540_",
  "_29541_",
  "_29542_",
  "_29543_",
  "_29544_",
  "_29545_",
  "_29546_",
  "_29547_",
  "_29548_",
  "_29549_",
  "_29550_",
  "_29551_",
  "_29552_",
  "_29553_",
  "_29554_",
  "_29555_",
  "_29556_",
  "_29557_",
  "_29558_",
  "_29559_",
  "_29560_",
  "_29561_",
  "_29562_",
  "_29563_",
  "_29564_",
  "_29565_",
  "_29566_",
  "_29567_",
  "_29568_",
  "_29569_",
  "_29570_",
  "_29571_",
  "_29572_",
  "_29573_",
  "_29574_",
  "_29575_",
  "_29576_",
  "_29577_",
  "_29578_",
  "_29579_",
  "_29580_",
  "_29581_",
  "_29582_",
  "_29583_",
  "_29584_",
  "_29585_",
  "_29591_",
  "_29592_",
  "_29593_",
  "_29594_",
  "_29595_",
  "_29596_",
  "_29597_",
  "_29598_",
  "_29599_",
  "_29600_",
  "_29601_",
  "_29602_",
  "_29603_",
  "_29604_",
  "_29605_",
  "_29606_",
  "_29607_",
  "_29608_",
  "_29609_",
  "_29610_",
  "_29611_",
  "_29612_",
  "_29613_",
  "_29614_",
  "_29615_",
  "_29616_",
  "_29617_",
  "_29618_",
  "_29619_",
  "_29620_",
  "_29621_",
  "_29622_",
  "_29623_",
  "_29624_",
  "_29625_",
  "_29626_",
  "_29627_",
  "_29628_",
  "_29629_",
  "_29630_",
  "_29631_",
  "_29632_",
  "_29633_",
  "_29634_",
  "_29635_",
  "_29636_",
  "_29637_",
  "_29638_",
  "_29639_",
  "_29640_",
  "_29641_",
  "_29642_",
  "_29643_",
  "_29644_",
  "_29645_",
  "_29646_",
  "_29647_",
  "_29648_",
  "_29649_",
  "_29650_",
  "_29651_",
  "_29652_",
  "_29653_",
  "_29654_",
  "_29655_",
  "_29656_",
  "_29657_",
  "_29658_",
  "_29659_",
  "_29660_",
  "_29661_",
  "_29662_",
  "_29663_",
  "_55174_",
  "rebuffer7283",
  "rebuffer7304",
  "rebuffer7305",
  "rebuffer8987",
  "rebuffer8988",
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
# ones, and at most 3 nets are rerouted for each of the 560 that the patch
# touches (new nets, spare tie nets, and the data, clock and scan nets of
# the changed and new registers).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 213

[[goal]]
figure = "nets_rerouted"
max = 1680

# End of the lines written by scripts/frozen_except.py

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
build = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb fault-sram-supply"
command = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb check-sram-supply-final"
needs = ["build/psi/8_eco1.odb", "build/psi/3_place.odb"]
says = "unfed strips"

[[fault]]
name = "scan_chain_swapped"
build = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb fault-scan-chain"
command = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb scan-sim-final"
needs = ["build/psi/8_eco1.odb", "build/psi/8_eco1.v"]
says = "SCAN FAIL chain 3"

[[fault]]
name = "reset_lost"
patch = "tests/faults/write_pointer_reset.patch"
command = "make xcheck-rtl"
says = "XCHECK FAIL res_valid unknown"

[[fault]]
name = "port_slack_heavy_wires"
build = '''sed -i "s/^[*]C_UNIT .*/*C_UNIT 100 PF/" build/psi/8_eco1_slow.spef'''
command = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb port-slack"
needs = ["build/psi/8_eco1.odb", "build/psi/8_eco1_slow.spef", "build/psi/8_eco1_fast.spef"]
says = "port or loop slacks are negative or untimed"

[[fault]]
name = "handoff_pin_renamed"
build = '''make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb handoff-views && sed -i -e "s/^  PIN res_valid$/  PIN res_valid_lost/" -e "s/^  END res_valid$/  END res_valid_lost/" build/psi/handoff_8_eco1/psi.lef'''
command = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb -o build/psi/8_eco1.gds handoff"
needs = ["build/psi/8_eco1.odb", "build/psi/8_eco1.gds", "build/psi/handoff_8_eco1/*"]
says = "port res_valid has no pin"

[[fault]]
name = "liberty_setup_moved"
build = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb handoff-views && python3 tests/liberty/alter_model.py build/psi/handoff_8_eco1/psi_slow.lib build/liberty_fault && cp build/liberty_fault/psi_slow_moved.lib build/psi/handoff_8_eco1/psi_slow.lib"
command = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb liberty-check"
says = "FAULT slow: pix_first rise setup_rising from clk"
needs = ["build/psi/8_eco1.odb", "build/psi/handoff_8_eco1/*"]

# Own checks of release 1.3
[[fault]]
name = "revision_pair_missing"
build = '''sed -i -e "/ revision_3_high /d" -e "/ revision_3_low /d" build/psi/8_eco1.v'''
command = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb check-revision"
needs = ["build/psi/8_eco1.odb", "build/psi/8_eco1.v"]
says = "REVISION FAIL 30 revision cells, not 32"

[[fault]]
name = "loop_path_slower"
build = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb fault-slow-loop-path"
command = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb -o build/psi/6_final.odb check-path-classes"
needs = ["build/psi/8_eco1.odb", "build/psi/8_eco1_slow.spef", "build/psi/8_eco1_fast.spef", "build/psi/6_final.odb", "build/psi/6_final_slow.spef", "build/psi/6_final_fast.spef"]
says = "CLASSES FAIL: loop"

[[fault]]
name = "abstract_pin_moved"
build = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb build/psi/handoff_8_eco1/psi.lef && python3 tests/lef/alter_abstract.py build/psi/handoff_8_eco1/psi.lef build/lef_fault && cp build/lef_fault/pin_moved.lef build/psi/handoff_8_eco1/psi.lef"
command = "make FINAL_STAGE=8_eco1 -o build/psi/8_eco1.odb check-lef"
needs = ["build/psi/8_eco1.odb", "build/psi/handoff_8_eco1/*", "build/psi/handoff/psi.lef"]
says = "LEF DIFFERENT: 1 difference"
