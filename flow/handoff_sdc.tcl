# Constraints of one mode for the chip top, resolved on the final database
source flow/settings.tcl
set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $handoff/psi_$mode.sdc
