# Placement of the imager: scan stitching, timing-driven placement, repair, legalization
source flow/settings.tcl
source flow/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_floorplan.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# First placement, for the scan order
global_placement -density $place_density -skip_io
stitch_scan_chains
buffer_scan_enable
global_connect
if {![info exists pin_order_file]} { source flow/pins.tcl }

# Placement for timing, from where the cells stand
global_placement -density $place_density -timing_driven -incremental
write_def $results/3_1_global.def

# Spare cells
source flow/spares.tcl

# Revision pairs
# Legalization keeps the sites east of each driving revision tie free, and
# its idle partner, which drives nothing, takes them afterwards. The pair then
# stands side by side, so that a metal change can swap the two.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set revision_pairs {}
for {set bit 0} {$bit < 16} {incr bit} {
  set pair [lmap side {high low} { $block findInst revision_${bit}_$side }]
  set driving ""
  foreach inst $pair {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
        set driving $inst
      }
    }
  }
  if {$driving eq ""} { utl::error FLW 105 "Revision: neither tie cell of bit $bit drives a load" }
  set idle [lindex [lsearch -all -inline -not -exact $pair $driving] 0]
  lappend revision_pairs $driving $idle
  set_placement_padding -instances [$driving getName] -right [expr {[[$idle getMaster] getWidth] / $site_width}]
  lassign [$driving getLocation] x y
  $idle setLocation $x $y
  $idle setPlacementStatus PLACED
}

# Repair and legalization
# The scan enable is held by case analysis, so repair is told to take its
# net as well and keep its fanout within the library's limit. The margin on
# capacitance leaves room for the cells that legalization moves away from the
# SRAM outputs, whose limit is 64 fF.
estimate_parasitics -placement
repair_design -case_ports -cap_margin $repair_cap_margin

# A spare group legalizes into a tight cluster of 32 tied inputs, which took
# every vertical track of one gcell in the 115 MHz grade. Padding spreads it.
set spare_names [lmap inst $spare_instances { $inst getName }]
set_placement_padding -instances $spare_names -left $spare_padding -right $spare_padding
detailed_placement
set_placement_padding -instances $spare_names -left 0 -right 0
foreach {driving idle} $revision_pairs {
  set_placement_padding -instances [$driving getName] -right 0
  set box [$driving getBBox]
  $idle setOrient [$driving getOrient]
  $idle setLocation [$box xMax] [$box yMin]
}

# Spares and revision ties stay where they stand
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match revision_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
improve_placement
global_connect
check_placement -verbose

# Spare groups and revision pairs as legalized
set report [open $results/3_place_spares.txt w]
puts $report "grid $across x $up points, [llength $spare_anchors] groups, [llength $spare_dropped] points dropped"
puts $report "spare cells [llength $spare_instances]"
puts $report [format "%-6s %9s %9s %12s %12s" group x_um y_um logic_cells farthest_um]
set scattered {}
set group 0
foreach anchor $spare_anchors {
  lassign $anchor x y cells
  set number [format %02d $group]
  set farthest 0.0
  foreach inst $spare_instances {
    if {![string match spare_${number}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts $report [format "%-6s %9.2f %9.2f %12d %12.1f" $number [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $cells $farthest]
  if {$farthest > $spare_radius} { lappend scattered spare_$number }
  incr group
}
puts $report [format "%-6s %9s %9s  %s" dropped x_um y_um reason]
foreach point $spare_dropped {
  lassign $point i j x y reason
  puts $report [format "%-6s %9.2f %9.2f  %s" $i,$j [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $reason]
}

# Gap between the two ties of each revision bit, where they share a row
puts $report [format "%-4s %10s %10s %10s %10s %7s" bit high_x_um high_y_um low_x_um low_y_um gap_um]
for {set bit 0} {$bit < 16} {incr bit} {
  set high [[$block findInst revision_${bit}_high] getBBox]
  set low [[$block findInst revision_${bit}_low] getBBox]
  set gap -
  if {[$high yMin] == [$low yMin]} {
    set gap [format %.2f [expr {(max([$high xMin], [$low xMin]) - min([$high xMax], [$low xMax])) / double($dbu)}]]
  }
  puts $report [format "%-4d %10.2f %10.2f %10.2f %10.2f %7s" $bit {*}[lmap value \
    [list [$high xMin] [$high yMin] [$low xMin] [$low yMin]] { expr {$value / double($dbu)} }] $gap]
}
close $report
if {[llength $scattered]} {
  utl::error FLW 106 "Spares: [join $scattered {, }] have cells farther than $spare_radius um from their grid point"
}

# Reports
estimate_parasitics -placement
set report [open $results/3_place_timing.txt w]
puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
set loop_pins [get_pins -quiet $loop_registers/D]
set loop_slack 1e30
foreach pin $loop_pins {
  set loop_slack [expr {min($loop_slack, [get_property $pin slack_max])}]
}
puts $report "loop_registers [llength $loop_pins]"
puts $report "loop_slack_ns [format %.3f $loop_slack]"
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
puts $report "fanout_violations [sta::max_fanout_violation_count]"
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $results/3_place_paths.txt
report_checks -path_delay max -to $loop_pins > $results/3_place_loop.txt

# Utilization by region: the west column, the two channels and the east region
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set line_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in $line_orients} { lappend line_boxes [$inst getBBox] }
}
set halo [expr {round($macro_halo * $dbu)}]
set west [tcl::mathfunc::min {*}[lmap box $line_boxes { $box xMin }]]
set east [tcl::mathfunc::max {*}[lmap box $line_boxes { $box xMax }]]
set tiers [lsort -integer -unique [lmap box $line_boxes { $box yMin }]]
set tier_top [dict create]
foreach box $line_boxes { dict set tier_top [$box yMin] [$box yMax] }
lassign $tiers south middle north
set regions [list \
  "west column" [list [$core xMin] [$core yMin] [expr {$west - $halo}] [$core yMax]] \
  "south channel" [list $west [expr {[dict get $tier_top $south] + $halo}] $east [expr {$middle - $halo}]] \
  "north channel" [list $west [expr {[dict get $tier_top $middle] + $halo}] $east [expr {$north - $halo}]] \
  "east region" [list [expr {$east + $halo}] [$core yMin] [$core xMax] [$core yMax]]]
set report [open $results/3_place_regions.txt w]
puts $report [format "%-14s %10s %12s %12s %6s" region cells cell_um2 free_um2 util]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set cells 0
  set area 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set size [expr {double([$bbox dx]) * [$bbox dy] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} {
      set blocked [expr {$blocked + $size}]
    } else {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set free [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu - $blocked}]
  puts $report [format "%-14s %10d %12.0f %12.0f %5.1f%%" $name $cells $area $free [expr {100.0 * $area / $free}]]
}
close $report
report_design_area

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
