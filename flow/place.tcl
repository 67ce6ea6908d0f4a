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

# Repair and legalization
# The scan enable is held by case analysis, so repair is told to take its
# net as well and keep its fanout within the library's limit. The margin on
# capacitance leaves room for the cells that legalization moves away from the
# SRAM outputs, whose limit is 64 fF.
estimate_parasitics -placement
repair_design -case_ports -cap_margin $repair_cap_margin
detailed_placement
improve_placement
global_connect
check_placement -verbose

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
