# Hold ECO on the routed imager: buffers on the extracted fast corner, incremental routing
source flow/settings.tcl
source flow/timing_report.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Extracted timing before
write_corner_parasitics $results/5_2_before
read_corner_parasitics $results/5_2_before
set report [open $results/5_2_eco.txt w]
foreach scene {slow fast} {
  puts $report "before hold_wns_${scene}_ns [format %.3f [sta::worst_slack -min -scene $scene]]"
  puts $report "before setup_wns_${scene}_ns [format %.3f [sta::worst_slack -max -scene $scene]]"
}

# Cells and nets before the edit
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
}

# Repair
# Only the new buffers and resized cells may move, so the rest of the
# routing stands.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Port buffers, again
# Setup repair can rebuffer a pin's net and leave the pin on logic, as it
# did with ring_rst_n of the 140 MHz grade. Each pin that the tree stage
# gave a buffer and that lost it gets a buffer beside it again, and its net
# is then kept from repair.
source flow/port_buffers.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins [open $results/4_cts_port_buffers.txt]
foreach name [split [string trim [read $pins]] "\n"] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[buffers_only $net]} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set label port_[regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell $port_buffer_cell -net [string map [list \[ \\\[ \] \\\]] [$net getName]] \
    -location $location -buffer_name $label -net_name $label
  [$bterm getNet] setDoNotTouch 1
  puts $report "port_buffer $name"
}
close $pins
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets to route again: new ones, and those whose pins changed or moved
set changed_cells 0
set added_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added_cells
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  } else {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $net_pins $name] ||
      [dict get $net_pins $name] ne [lsort [lmap term [$net getITerms] { $term getName }]]} {
    dict set touched $name $net
  }
}
set rerouted 0
if {[info exists touched]} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
}
puts $report "added_cells $added_cells"
puts $report "changed_cells $changed_cells"
puts $report "rerouted_nets $rerouted"
global_route -end_incremental -congestion_report_file $results/5_2_congestion.rpt

# Fill and detailed route
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $results/5_2_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set_thread_count $::env(THREADS)
global_connect
check_antennas -report_file $results/5_2_antennas.txt

# Extracted timing after
write_corner_parasitics $results/5_2_after
read_corner_parasitics $results/5_2_after
foreach scene {slow fast} {
  puts $report "after hold_wns_${scene}_ns [format %.3f [sta::worst_slack -min -scene $scene]]"
  puts $report "after setup_wns_${scene}_ns [format %.3f [sta::worst_slack -max -scene $scene]]"
}
close $report
foreach prefix {5_2_before 5_2_after} {
  foreach scene [dict keys $rc_spread] { file delete $results/${prefix}_$scene.spef }
}

write_db $results/5_2_eco.odb
