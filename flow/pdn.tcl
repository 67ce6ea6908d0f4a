# Power grid: Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps
# that carry the block's supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 straps run along the rails, so each sits midway between two rails,
# where it leaves room for the via stacks from the rails to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Flat SRAMs
# Their supply pins run upright on Metal4, with VDD! only in a 39 um band at
# the pin edge. Straps at 28 um put one VDD strap in that band whichever way
# the SRAM faces.
define_pdn_grid -name sram_flat -macro -cells $sram_master -orient $line_orients -grid_over_boundary
add_pdn_stripe -grid sram_flat -layer Metal5 -width $m5_strap_width -pitch $m5_sram_strap_pitch -offset $m5_sram_strap_offset
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

# Upright SRAM
# Turned, its Metal4 pins lie along the Metal5 straps and never cross them.
# The core's TopMetal1 straps cross them instead, through via stacks with a
# Metal5 patch on each pin. The floorplan puts one VDD strap inside the VDD!
# band.
define_pdn_grid -name sram_upright -macro -cells $sram_master -orient $upright_orients -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}

pdngen
