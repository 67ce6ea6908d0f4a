include = ["signoff/psi140.limits.toml", "signoff/psi_sources.toml", "signoff/psi140_modes.toml", "signoff/psi_design.toml", "signoff/psi140_workload.toml"]
design = "designs/psi140.json"

# The supply of the filled layout at 140 MHz, for the chip top: the power and
# static drop of psi140_fill over the same window, with the SRAM accesses that
# the power check leaves out added to each SRAM. The sign-off weighs each
# access state of an SRAM by the product of its enable pins' duties and
# gives the seven SRAMs 7.244 mW, where the window bench counts 21.178 mW of
# accesses and pin transitions (make GRADE=psi140 power-window, run 022):
# (21.178 - 7.244) / 7 = 1.991 mW each. Only power and ir are run here.
[files]
synth = "build/psi140/1_synth.v"
def = "build/psi140/7_fill.def"
gds = "build/psi140/7_fill.gds"

[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.991
