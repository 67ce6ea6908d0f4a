include = ["signoff/psi.limits.toml", "signoff/psi_sources.toml", "signoff/psi_modes.toml", "signoff/psi_design.toml", "signoff/psi_workload.toml"]
design = "design.json"

# The supply of the filled layout at 115 MHz, for the chip top: the power and
# static drop of psi_fill over the same window, with the SRAM accesses that
# the power check leaves out added to each SRAM. The sign-off weighs each
# access state of an SRAM by the product of its enable pins' duties and
# gives the seven SRAMs 5.950 mW, where the window bench counts 17.381 mW of
# accesses and pin transitions (make GRADE=psi power-window, run 022):
# (17.381 - 5.950) / 7 = 1.633 mW each. Only power and ir are run here.
[files]
synth = "build/psi/1_synth.v"
def = "build/psi/7_fill.def"
gds = "build/psi/7_fill.gds"

[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.633
