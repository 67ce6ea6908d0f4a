# Whether a pin's net meets buffers alone: port buffers, hold buffers and antenna cells
proc buffers_only {net} {
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]
        && $master ne "sg13g2_antennanp"} {
      return 0
    }
  }
  return 1
}
