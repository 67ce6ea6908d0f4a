# Deliberate test input: removes the VDD vias from Metal4 up over the upright
# SRAM, so that the supply strip check must fail on the result
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in $upright_orients} { set upright [$inst getBBox] }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} continue
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} { set via [$sbox getTechVia] }
    if {[[$via getBottomLayer] getName] ne "Metal4"} continue
    if {[$sbox xMin] >= [$upright xMin] && [$sbox xMax] <= [$upright xMax] && [$sbox yMin] >= [$upright yMin] && [$sbox yMax] <= [$upright yMax]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "removed $removed vias"
write_db $::env(BROKEN_DB)
