# Pin order of the imager, edge by edge, from its layout database
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Signal pins by edge
# A pin belongs to the die edge that its shape touches. Its position is the
# centre of the shape, as x on the north and south edges and as y on the
# east and west edges.
set rows {}
set straps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
          lappend straps [list [$box xMin] [$box xMax] $name $layer]
        }
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        lappend rows [list 0 N $x $layer $name]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend rows [list 1 E $y $layer $name]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend rows [list 2 S $x $layer $name]
      } elseif {[$box xMin] == [$die xMin]} {
        lappend rows [list 3 W $y $layer $name]
      } else {
        error "pin $name is on no edge of the die"
      }
    }
  }
}

set pins [open $::env(HANDOFF)/psi.pins w]
puts $pins "# Pins of [$block getName], written by scripts/pin_order.tcl from the layout database"
puts $pins [format "# die %.3f x %.3f um; x on the N and S edges, y on the E and W edges, at the pin centre" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $pins [format "%-4s %10s  %-9s  %s" edge um layer pin]
foreach row [lsort -integer -index 0 [lsort -integer -index 2 [lsort -index 3 $rows]]] {
  lassign $row rank edge position layer name
  puts $pins [format "%-4s %10.3f  %-9s  %s" $edge [expr {double($position) / $dbu}] $layer $name]
}

# Supply straps
puts $pins ""
puts $pins "# Supply straps from the south to the north edge, west to east"
puts $pins [format "%-4s %10s  %-9s  %s" net um layer width]
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap low high name layer
  puts $pins [format "%-4s %10.3f  %-9s  %.3f" $name [expr {($low + $high) / 2.0 / $dbu}] $layer [expr {double($high - $low) / $dbu}]]
}
close $pins
