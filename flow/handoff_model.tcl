# Liberty timing model of the imager at one corner
source flow/settings.tcl
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)

# Corners
set corners [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ  {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corners $corner] cell_corner sram_corner

# Only this corner's views are loaded. With a second corner in the session
# the fast model takes the slow clock-to-output, which hides hold misses at
# the top.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_views/lib/${sram_master}_$sram_corner.lib
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_spef $handoff/psi_$corner.spef
} else {
  utl::warn FLW 2 "[$block getName] has no routing: the $corner model is timed on placement estimates"
  source $rc_script
  estimate_parasitics -placement
}

# The constraints lose their input drivers and derates. A driver on the
# clock port would enter every arc of the model, and the top derates the
# model's arcs itself.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name psi_$cell_corner -cell_name psi $handoff/psi_$corner.lib
