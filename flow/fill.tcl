# Release 1.1 on the routed 1.0 database: diodes at the input pins, decap and metal fill, timing with the fill
source flow/settings.tcl
source flow/timing_report.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
# Release 1.1 fills the routed 1.0 database; the ECO of release 1.3 names its own
set fill_from [expr {[info exists ::env(FILL_FROM)] ? $::env(FILL_FROM) : "6_final"}]
set fill_to [expr {[info exists ::env(FILL_TO)] ? $::env(FILL_TO) : "7_fill"}]
set fill_before "[lindex [split $fill_to _] 0]_before"
read_db $results/$fill_from.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]
set report [open $results/$fill_to.txt w]

# Timing before
write_corner_parasitics $results/$fill_before
read_corner_parasitics $results/$fill_before
foreach scene {slow fast} {
  puts $report "before setup_wns_${scene}_ns [format %.3f [sta::worst_slack -max -scene $scene]]"
  puts $report "before hold_wns_${scene}_ns [format %.3f [sta::worst_slack -min -scene $scene]]"
}

# Antenna ratios at the inputs
# The abstract gives the top's router the block's side of each input pin.
# KLayout reads every LEF beside the DEF, so the abstracts go one folder down.
file mkdir $results/${fill_to}_abstracts
write_abstract_lef -bloat_occupied_layers $results/${fill_to}_abstracts/before.lef
# The check fails on the inputs that need a diode, so its exit status is dropped
catch {exec python3 scripts/antenna_margins.py $results/${fill_to}_abstracts/before.lef \
  --table $results/${fill_to}_antennas_before.txt} before_antennas
puts $report "before [regsub {\nchild process exited abnormally$} $before_antennas {}]"
set needing [exec python3 scripts/antenna_margins.py --needing $results/${fill_to}_abstracts/before.lef]

# Cells and nets before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Diodes
# An input without a diode whose own wiring takes more than half of the
# kit's ratio gets one in the nearest free row, so that the top keeps the
# other half for its own wire. Pins under an SRAM get theirs in the first
# row past it, beside their input buffer.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_nets {}
remove_fillers
global_route -start_incremental
foreach name $needing {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set inst_name "ANTENNA_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set inst [odb::dbInst_create $block $diode_master [string trimright $inst_name _]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  dict set diode_nets [$net getName] $net
  puts $report "diode [$inst getName] on $name"
}

# Only the diodes may move, so the rest of the routing stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets to route again: those that got a diode
dict for {name net} $diode_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $results/${fill_to}_congestion.rpt

# Filler cells and detailed route
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $results/${fill_to}_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set_thread_count $::env(THREADS)
global_connect
check_antennas -report_file $results/${fill_to}_antennas.txt

# Decap cells for Activ
# The Activ fill outside the cells leaves the die short of the kit's 35%
# (AFil.g), so each fill_8 with filler cells on both sides becomes two
# decap_4, which carry 40% more Activ. Next to a logic cell a decap's
# Metal1 can break M1.b, so none is placed there.
set starts {}
set ends {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  dict set starts $y $x $master
  dict set ends $y [expr {$x + [[$inst getMaster] getWidth]}] $master
}
set swaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_8"} continue
  lassign [$inst getLocation] x y
  set right [expr {$x + [[$inst getMaster] getWidth]}]
  if {[dict exists $ends $y $x] && [string match sg13g2_fill_* [dict get $ends $y $x]] &&
      [dict exists $starts $y $right] && [string match sg13g2_fill_* [dict get $starts $y $right]]} {
    lappend swaps $inst
  }
}
set decap_master [[ord::get_db] findMaster sg13g2_decap_4]
set decap_width [$decap_master getWidth]
foreach inst $swaps {
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set name [regsub {^FILLER_} [$inst getName] DECAP_]
  odb::dbInst_destroy $inst
  foreach offset [list 0 $decap_width] suffix {a b} {
    set decap [odb::dbInst_create $block $decap_master ${name}_$suffix]
    $decap setOrient $orient
    $decap setLocation [expr {$x + $offset}] $y
    $decap setPlacementStatus PLACED
  }
}
set swapped [llength $swaps]
global_connect
puts $report "fill_8_to_decap_4 $swapped"

# What the edit changed
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [dict size $diode_nets]"

# Metal fill
# The shapes and spacings of flow/fill.json keep to the kit's filler rules.
# Fill stays inside the core, and the SRAMs' obstructions keep it off their
# Metal1 to Metal4. TopMetal2 belongs to the chip top and gets none.
density_fill -rules flow/fill.json
set fills {}
set in_sram 0
set sram_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getBBox
}]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  dict incr fills $layer
  if {$layer ni {Metal1 Metal2 Metal3 Metal4}} continue
  set box [$fill getRect]
  foreach sram $sram_boxes {
    if {[$box xMax] > [$sram xMin] && [$box xMin] < [$sram xMax] &&
        [$box yMax] > [$sram yMin] && [$box yMin] < [$sram yMax]} { incr in_sram }
  }
}
dict for {layer count} $fills { puts $report "fill_shapes $layer $count" }
if {$in_sram} { utl::error FLW 3 "$in_sram fill shapes on Metal1 to Metal4 over an SRAM" }

# Views
# They are written ahead of extraction, which drops the router's patches.
write_db $results/$fill_to.odb
write_def $results/$fill_to.def
write_verilog -remove_cells [concat $fill_cells sg13g2_decap_4] $results/$fill_to.v
write_abstract_lef -bloat_occupied_layers $results/${fill_to}_abstracts/after.lef
if {[catch {exec python3 scripts/antenna_margins.py $results/${fill_to}_abstracts/after.lef \
  --table $results/${fill_to}_antennas_after.txt} after_antennas]} { utl::error FLW 4 $after_antennas }
puts $report "after $after_antennas"

# Timing with the fill
write_corner_parasitics $results/$fill_to
read_corner_parasitics $results/$fill_to
foreach scene {slow fast} {
  puts $report "after setup_wns_${scene}_ns [format %.3f [sta::worst_slack -max -scene $scene]]"
  puts $report "after hold_wns_${scene}_ns [format %.3f [sta::worst_slack -min -scene $scene]]"
}
close $report
foreach scene [dict keys $rc_spread] { file delete $results/${fill_before}_$scene.spef }
timing_report $results/${fill_to}_func
