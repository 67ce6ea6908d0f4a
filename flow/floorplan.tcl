# Floorplan of the imager: outline, rows, tracks, macros, pins, scan cells and power grid
source flow/settings.tcl
source scripts/outline.tcl
source flow/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $results/1_synth.v
link_design psi
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use_cells

# Outline from the synthesized area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists fixed_die]} {
  set core_size [expr {([lindex $fixed_core 2] - [lindex $fixed_core 0]) * ([lindex $fixed_core 3] - [lindex $fixed_core 1])}]
  set outline [list die $fixed_die core $fixed_core \
    utilization [format %.4f [expr {($cell_area * $growth + $macro_area) / $core_size}]]]
} else {
  set outline [psi_outline $cell_area $macro_area $growth $target_utilization $core_margin]
}
utl::report "Outline: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, $outline"
set report [open $results/2_floorplan_outline.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report $outline
close $report
initialize_floorplan -die_area [dict get $outline die] -core_area [dict get $outline core] -site $site

# Tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# Line SRAMs in three tiers of two in the west, flush with the north and south
# edges of the core. The north tier faces south, the south tier north, and the
# middle tier one each way, so each channel between tiers gets three pin edges.
# The previous-row SRAM stands upright in the east, its pins facing east.
lassign [dict get $outline core] core_left core_bottom core_right core_top
set srams {}
set upright ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[string match u_integrator* [$inst getName]]} {
    set upright $inst
  } else {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set west_x [expr {ceil(($core_left + $west_column + $macro_halo) / $track_pitch_x) * $track_pitch_x}]
set east_x [expr {ceil(($west_x + $sram_width + $tier_gap) / $track_pitch_x) * $track_pitch_x}]
set middle_rows [expr {round(($core_top - $core_bottom - $sram_height) / 2.0 / $row_height)}]
set north_y [expr {$core_top - $sram_height}]
set middle_y [expr {$core_bottom + $middle_rows * $row_height}]
set south_y $core_bottom
set slots [list \
  $west_x $north_y R0  $east_x $north_y R0 \
  $west_x $middle_y MX $east_x $middle_y R0 \
  $west_x $south_y MX  $east_x $south_y MX]
foreach inst $srams {x y orient} $slots {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The upright SRAM stands so that a VDD strap on TopMetal1 runs down the middle
# of its VDD! band, which is the east edge once it is turned by R90.
set band_middle [expr {$sram_height - $sram_vdd_band / 2.0}]
set strap [expr {floor(($core_right - $upright_east_room - $sram_height + $band_middle - $core_left - $tm1_strap_offset) / $tm1_strap_pitch)}]
set upright_x [expr {$core_left + $tm1_strap_offset + $strap * $tm1_strap_pitch - $band_middle}]
set upright_x [expr {round($upright_x / $track_pitch_x) * $track_pitch_x}]
set upright_y [expr {$core_bottom + round(($core_top - $core_bottom - $sram_width) / 2.0 / $row_height) * $row_height}]
place_macro -macro_name [$upright getName] -location [list $upright_x $upright_y] -orientation R90 -exact
$upright setPlacementStatus FIRM

# Rows stop a halo short of every macro, which keeps cells off their pins
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# West passage
# The west column beside the middle tier carries the vertical wires between
# the two channels. The placer filled it with logic, whose pins took its
# tracks, and global routing overflowed there. A soft blockage keeps global
# placement out of it, and legalization may still use it.
set passage [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] \
  [expr {round(($middle_y - $macro_halo) * $dbu)}] [expr {round(($west_x - $macro_halo) * $dbu)}] \
  [expr {round(($middle_y + $sram_height + $macro_halo) * $dbu)}]]
$passage setSoft

# Pins
# A grade with a given pin order places each pin where that order has it,
# centred on its coordinate along the edge. Otherwise the pins get their
# edges here and their places after the first global placement.
if {[info exists pin_order_file]} {
  set die_right [expr {[lindex $fixed_die 2]}]
  set die_top [expr {[lindex $fixed_die 3]}]
  set placed 0
  set handle [open $pin_order_file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    if {[string index $line 0] eq "#"} {
      if {[string match "# Supply*" $line]} break
      continue
    }
    lassign $line edge position layer name
    if {$edge ni {N E S W}} continue
    lassign [dict get $pin_shapes $layer] width height
    switch $edge {
      N { set location [list $position [expr {$die_top - $height / 2.0}]] }
      S { set location [list $position [expr {$height / 2.0}]] }
      E { set location [list [expr {$die_right - $width / 2.0}] $position] }
      W { set location [list [expr {$width / 2.0}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    incr placed
  }
  close $handle
  utl::report "Pins placed from $pin_order_file: $placed"
} else {
  source flow/pins.tcl
}

# Revision ties
# Every revision bit has its own tiehi and tielo, one of them without load.
# They take the names that the revision check reads. dont_touch keeps them
# through the tie repair below, which would otherwise give the load a new tie
# cell and remove the pair.
set revision_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ring_node\.g_revision\\?\[([0-9]+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit side]} {
    $inst rename revision_${bit}_$side
    $inst setDoNotTouch 1
    incr revision_cells
  }
}
if {$revision_cells != 32} {
  utl::error FLW 103 "Revision: $revision_cells tie cells in the netlist, not 32"
}

# Scan cells and ties
# The flops take their scan twins before the grid is built. The tie cells of
# synthesis serve up to a hundred pins each, so each load gets its own.
swap_scan_cells
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Power grid
source flow/pdn.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
