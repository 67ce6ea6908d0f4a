# Routing of the imager: global route, antenna repair, fill, detailed route
source flow/settings.tcl
source flow/timing_report.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Capacity for global routing
# Metal2 is cut hard to keep room for pin access in the rows. The two
# passages through the middle tier of SRAMs, beside it in the west column
# and between its two SRAMs, carry every wire between the channels and few
# pins. With the hard cut there too, they overflowed by 824 tracks while the
# rest of the die had room. So Metal2 takes the cut of the layers above, and
# the hard cut again over the rows outside the passages. Region cuts come on
# top of the layer's and are rounded down per cell of the routing grid.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set light [dict get $route_adjustments Metal4]
set_global_routing_layer_adjustment Metal2 $light
set region_cut [expr {floor(100.0 * (1 - (1 - [dict get $route_adjustments Metal2]) / (1 - $light))) / 100}]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set west 1e12
set east 0
set tiers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in $line_orients} {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    dict set tiers [$box yMin] [$box yMax]
  }
}
lassign [lsort -integer [dict keys $tiers]] south middle north
set halo [expr {round($macro_halo * $dbu)}]
set rows [list \
  [list [$core xMin] [$core yMin] [expr {$west - $halo}] $middle] \
  [list [$core xMin] [dict get $tiers $middle] [expr {$west - $halo}] [$core yMax]] \
  [list $west [expr {[dict get $tiers $south] + $halo}] $east [expr {$middle - $halo}]] \
  [list $west [expr {[dict get $tiers $middle] + $halo}] $east [expr {$north - $halo}]] \
  [list [expr {$east + $halo}] [$core yMin] [$core xMax] [$core yMax]]]
foreach area $rows {
  set_global_routing_region_adjustment [lmap value $area { expr {$value / $dbu} }] -layer Metal2 -adjustment $region_cut
}

# Global route
# The congestion report shows where routes exceed the adjusted capacity. A
# route that finds none leaves the old markers in place, so they are cleared
# ahead of each route.
proc clear_congestion {file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  file delete $file
}

proc congested_boxes {file} {
  set boxes {}
  if {![file exists $file]} { return $boxes }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return [lsort -unique $boxes]
}

set congestion [open $results/5_1_congestion.txt w]
clear_congestion $results/5_1_congestion.rpt
global_route -congestion_report_file $results/5_1_congestion.rpt
set boxes [congested_boxes $results/5_1_congestion.rpt]
puts $congestion "global_route congested_gcells [llength $boxes] $boxes"

# Crowded gcells
# The vias from the TopMetal1 straps down to the rails take about half the
# vertical tracks of the gcells below them, and a crowded patch there can
# still overflow on the pins of the cells in it. Such a gcell gets a
# placement blockage, which moves its cells out, the cells around it get
# padding, which spreads their pins, and the design is routed again. The
# blockages stay until the last round, so no cell moves back.
set spread_round 0
set blockages {}
while {[llength $boxes] > 0 && $spread_round < $spread_rounds} {
  incr spread_round
  set crowded {}
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    set reach [expr {round($spread_reach * $dbu)}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= $x0 - $reach && $x < $x1 + $reach && $y >= $y0 - $reach && $y < $y1 + $reach} {
        lappend crowded [$inst getName]
      }
    }
  }
  set crowded [lsort -unique $crowded]
  if {[llength $crowded]} {
    set_placement_padding -instances $crowded -left $spread_padding -right $spread_padding
  }
  detailed_placement
  if {[llength $crowded]} {
    set_placement_padding -instances $crowded -left 0 -right 0
  }
  clear_congestion $results/5_1_congestion.rpt
  global_route -congestion_report_file $results/5_1_congestion.rpt
  set boxes [congested_boxes $results/5_1_congestion.rpt]
  puts $congestion "spread_round $spread_round padded_cells [llength $crowded] congested_gcells [llength $boxes] $boxes"
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -global_routing
timing_report $results/5_1_global

# Repair on global routes, only where a check fails
set setup_slack [sta::worst_slack -max -scene slow]
set hold_slack [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
if {$setup_slack < 0 || $hold_slack < 0} {
  utl::report "Repair on global routes: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
  global_route -start_incremental
  if {$setup_slack < 0} { repair_timing -setup -skip_pin_swap }
  if {$hold_slack < 0} { repair_timing -hold -hold_margin $hold_margin }
  detailed_placement
  clear_congestion $results/5_1_congestion_repair.rpt
  global_route -end_incremental -congestion_report_file $results/5_1_congestion_repair.rpt
  set boxes [congested_boxes $results/5_1_congestion_repair.rpt]
  puts $congestion "repair congested_gcells [llength $boxes] $boxes"
  estimate_parasitics -global_routing
}
close $congestion
if {[llength $boxes] > 0} {
  utl::error FLW 2 "global routing ends with [llength $boxes] congested gcells, see $results/5_1_congestion.txt"
}

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $results/5_1_antennas.txt

# Fill
# Plain fill cells only. The decap cells break Metal1 spacing (M1.b) next to
# some neighbours, and fill placed before detailed routing stays clean.
filler_placement $fill_cells
global_connect

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set_thread_count $::env(THREADS)
global_connect
check_antennas -report_file $results/5_route_antennas.txt

write_db $results/5_route.odb
write_def $results/5_route.def
