# Deliberate test input: one cell on the worst setup path into the loop
# registers swapped in place for another drive of its function, written back
# into STAGE.odb, so that the comparison of path classes must fail on loop
source flow/settings.tcl
source flow/timing_report.tcl
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
read_corner_parasitics $results/$stage

proc worst_loop_path {} {
  global loop_pins
  set ends [find_timing_paths -to $loop_pins -path_delay max -scenes slow]
  if {![llength $ends]} { error "no setup path into the loop registers" }
  return [lindex $ends 0]
}

# Worst loop path
set loop_pins [get_pins $loop_registers/D]
set path [worst_loop_path]
set release_slack [get_property $path slack]
set cells {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} continue
  set inst [get_property $pin instance]
  if {[get_property [get_property $inst liberty_cell] is_sequential]} continue
  lappend cells $inst
}

# Every other drive of each cell's function
# Synthesis and repair leave most cells of this path at drive 1, so a weaker
# one is often not to be had. Each swap is timed instead, and the one that
# costs the loop most is kept: a larger cell loads the gate ahead of it.
set worst_slack $release_slack
set choice {}
foreach inst $cells {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_[0-9]+$} $master -> family]} continue
  # Each corner has its own copy of a cell
  set names [lsort -unique [lmap other [get_lib_cells -quiet ${family}_*] { get_name $other }]]
  foreach name $names {
    if {$name eq $master || ![regexp "^${family}_\[0-9\]+\$" $name]} continue
    replace_cell $inst $name
    set slack [get_property [worst_loop_path] slack]
    replace_cell $inst $master
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set choice [list $inst $master $name]
    }
  }
}

# A swap that costs under 50 ps would not show the check's 20 ps bar
if {![llength $choice] || $release_slack - $worst_slack < 0.05} {
  error "no swap on the loop path costs 50 ps (best [format %.3f $worst_slack] ns against [format %.3f $release_slack] ns)"
}
lassign $choice inst master name
replace_cell $inst $name
puts "[get_full_name $inst]: $master to $name, loop setup slack [format %.3f $release_slack] to [format %.3f $worst_slack] ns"

# The larger cell overlaps its neighbours and its pins miss the wires, so
# extraction refuses the planted database. It is timed with the SPEFs of
# the stage as they were.
write_db $results/$stage.odb
