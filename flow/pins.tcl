# Pins by edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set middle [expr {$die_top / 2.0}]
set band_low [expr {$middle - $pin_band / 2.0}]
set band_high [expr {$middle + $pin_band / 2.0}]

# The ring pins stay east of the line SRAMs, where the ring node sits
set east_start 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] in $line_orients} {
    set east_start [expr {max($east_start, [[$inst getBBox] xMax] / double($dbu) + $macro_halo)}]
  }
}

set_io_pin_constraint -pin_names [concat [get_ports pix_*] [get_ports clk] [get_ports rst_n]] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports res_*] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports ring_*] -region top:$east_start-$die_right
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:*
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
