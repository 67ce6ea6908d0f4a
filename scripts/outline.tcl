# Outline of the imager from its measured area: tclsh scripts/outline.tcl CELL_UM2 MACRO_UM2

# The die is twice as wide as it is high. The core sits a fixed margin inside
# it, its height a whole number of rows and its width a whole number of sites,
# and it holds the grown cell area plus the macros at the target utilization.
# The margins are whole sites across and whole rows up, so the rows start
# exactly at the core's corner.
proc psi_outline {cell_area macro_area {growth 1.16} {utilization 0.53} {margin {10.08 11.34}} {row 3.78} {site 0.48}} {
  lassign $margin side bottom
  set needed [expr {$cell_area * $growth + $macro_area}]
  set core_area [expr {$needed / $utilization}]

  # (2h - 2 side)(h - 2 bottom) = core area, for the die height h
  set linear [expr {4.0 * $bottom + 2.0 * $side}]
  set height [expr {($linear + sqrt($linear * $linear - 8.0 * (4.0 * $side * $bottom - $core_area))) / 4.0}]
  set rows [expr {round(($height - 2.0 * $bottom) / $row)}]
  set core_height [expr {$rows * $row}]
  set die_height [expr {$core_height + 2.0 * $bottom}]
  set sites [expr {int(floor((2.0 * $die_height - 2.0 * $side) / $site))}]
  set core_width [expr {$sites * $site}]
  set die_width [expr {$core_width + 2.0 * $side}]

  set reached [expr {$needed / ($core_width * $core_height)}]
  return [list \
    die [list 0.0 0.0 [format %.3f $die_width] [format %.3f $die_height]] \
    core [list $side $bottom [format %.3f [expr {$side + $core_width}]] [format %.3f [expr {$bottom + $core_height}]]] \
    utilization [format %.4f $reached]]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv cell_area macro_area
  puts [psi_outline $cell_area $macro_area]
}
