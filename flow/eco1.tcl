# Release 1.3 on a grade's routed release database: the patch's cones, spare
# cells, scan stitching of the new flops, hold repair in both modes, routing
source flow/settings.tcl
source flow/eco1_settings.tcl
source flow/timing_report.tcl
source flow/scan.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/$eco_start.odb
set ::clock_tree_built 1

# Modes
# The shift mode gets scenes of its own, so that hold repair sees the scan
# paths of the new flops as well.
read_sdc -mode func $sdc_func
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $results/$eco_stage.txt w]
set scenes {slow fast slow_shift fast_shift}

# Names with bus brackets are kept escaped, as the database has them
proc db_name {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}

proc timing_line {label} {
  global report scenes
  foreach scene $scenes {
    puts $report "$label setup_${scene}_ns [format %.3f [sta::worst_slack -max -scene $scene]]"
    puts $report "$label hold_${scene}_ns [format %.3f [sta::worst_slack -min -scene $scene]]"
  }
}

# Parasitics of every scene from one extraction
proc read_extracted {prefix} {
  read_corner_parasitics $prefix
  foreach scene {slow fast} {
    read_spef -corner ${scene}_shift ${prefix}_$scene.spef
  }
}

# Start cells and nets
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [concat [lmap term [$net getITerms] { $term getName }] \
                                               [lmap term [$net getBTerms] { $term getName }]]]
  }
  return $pins
}
set start_pins [net_pins]
write_corner_parasitics $results/${eco_stage}_before
read_extracted $results/${eco_stage}_before
timing_line before

# Locks every cell but the given ones, legalizes, and unlocks them again
proc legalize_new {movable} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $movable { dict set free [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Wires of the nets whose pins changed or moved go, so that the router
# routes them anew and leaves the rest
proc clear_changed {before_pins moved} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach inst $moved {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [dict keys $changed]
}

proc route_details {drc} {
  global bottom_routing_layer top_routing_layer fill_cells
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $drc -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
  set_thread_count $::env(THREADS)
  global_connect
}

# Patch
# The generated lists hold the cells and nets of the copied cones, the
# connections to make, the data pins of the changed registers, and the
# start cells that the new cones leave without load.
source $results/$eco_prefix/edits.tcl
remove_fillers
global_route -start_incremental

foreach entry $eco_freed {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
set dangling {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 301 "ECO: start cell $name to sweep is not in the database" }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} { lappend dangling [$term getNet] }
  }
  odb::dbInst_destroy $inst
}
set nets_removed 0
foreach net [lsort -unique $dangling] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 302 "ECO: net $name is in the start database" }
  odb::dbNet_create $block [db_name $name]
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master
  if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
  if {[$block findInst $name] ne "NULL"} { utl::error FLW 303 "ECO: cell $name is in the start database" }
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
}
foreach entry $eco_connections {
  lassign $entry name pin net_name
  set term [[$block findInst $name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$term eq "NULL" || $net eq "NULL"} { utl::error FLW 304 "ECO: cannot connect $name/$pin to $net_name" }
  if {[$term getNet] ne "NULL"} { $term disconnect }
  $term connect $net
}

# Places
# Each new cell starts at the mean place of the cells that it shares nets
# with, in rounds, so that cells deep in a cone follow their neighbours.
# Nets of high fanout (clocks, resets) do not pull.
set placed {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $start_cells [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# The tie cell of a revision bit that drives nothing stands beside its
# partner, so that a metal change can swap them
foreach entry $eco_partners {
  lassign $entry name partner
  lassign [dict get $placed $partner] x y
  [$block findInst $name] setLocation $x $y
  dict set placed $name [list $x $y]
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} { utl::error FLW 305 "ECO: no place for [$inst getName]" }
  $inst setPlacementStatus PLACED
  if {[string match revision_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Spare cells
# Every input of a group, clocks and scan pins included, is tied low. The
# group's four tie cells take eight inputs each, the Liberty fanout limit.
# The cells stand at their listed sites, locked.
set spare_cells {}
set file [open $spare_sites]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend spare_cells $inst
  set group [regsub {^(spare_[0-9]+)_.*$} $name {\1}]
  if {$master eq "sg13g2_tielo"} {
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm L_LO] connect $net
    dict lappend tie_nets $group $net
  } else {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getSigType] ni {POWER GROUND}} { dict lappend spare_inputs $group $term }
    }
  }
}
close $file
dict for {group terms} $spare_inputs {
  set nets [dict get $tie_nets $group]
  if {[llength $terms] > 8 * [llength $nets]} {
    utl::error FLW 306 "ECO: spare group $group has [llength $terms] inputs for [llength $nets] tie cells"
  }
  set index 0
  foreach term $terms {
    $term connect [lindex $nets [expr {$index / 8}]]
    incr index
  }
}
foreach inst $spare_cells { $inst setDoNotTouch 1 }
dict for {group nets} $tie_nets { foreach net $nets { $net setDoNotTouch 1 } }
global_connect
legalize_new $new_cells

set farthest 0.0
foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts $report "new_cell_displacement_um [format %.1f $farthest]"
if {$farthest > $eco_max_displacement} {
  utl::error FLW 307 "ECO: a new cell was legalized [format %.1f $farthest] um from its place"
}

# Scan
# Each new flop goes into the chain of its clock domain just ahead of the
# nearest flop of that domain, which is neither a chain's first flop nor the
# second stage of a synchronizer.
# The scan enable branch of the nearest start flop that has room for one more load
proc scan_enable_near {flop} {
  global start_cells eco_max_fanout
  lassign [$flop getLocation] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || ![dict exists $start_cells [$inst getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $eco_max_fanout} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set domain_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![dict exists $start_cells [$inst getName]]} continue
  dict lappend domain_flops [clock_domain [$inst findITerm CLK]] $inst
}
foreach entry $eco_registers {
  lassign $entry name domain neighbour
  set flop [$block findInst $name]
  if {[clock_domain [$flop findITerm CLK]] ne $domain} {
    utl::error FLW 308 "ECO: new flop $name is not clocked from $domain"
  }
  lassign [$flop getLocation] x y
  set best ""
  foreach other [dict get $domain_flops $domain] {
    set scan_net [[$other findITerm SCD] getNet]
    set driver [driver_of $scan_net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} continue
    if {$scan_net eq [[$other findITerm D] getNet]} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set scan_net [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_net
  [$best findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [scan_enable_near $flop]
  puts $report "scan $name ahead of [$best getName] in $domain"
}

# Fanout
# A cone that now reads a start net can take it over the Liberty limit of
# eight loads. The new loads past the limit then move behind a buffer of
# their own, placed among them.
set fanout_buffers {}
set patch_pins [net_pins]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [dict get $patch_pins $name]} continue
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  set excess [expr {[llength $loads] + [llength [$net getBTerms]] - $eco_max_fanout}]
  if {$excess <= 0} continue
  set movable [lmap term $loads { expr {[dict exists $start_cells [[$term getInst] getName]] ? [continue] : $term} }]
  if {[llength $movable] < $excess + 1} {
    utl::error FLW 309 "ECO: net [$net getName] has [llength $loads] loads, of which only [llength $movable] are new"
  }
  set moving [lrange $movable 0 $excess]
  set name "${eco_prefix}_fanout_[llength $fanout_buffers]"
  set buffer [odb::dbInst_create $block [$db findMaster $eco_fanout_buffer] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach term $moving {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $term disconnect
    $term connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]
  $buffer setPlacementStatus PLACED
  lappend fanout_buffers $buffer
  puts $report "fanout [$net getName] [llength $loads] loads, [llength $moving] behind $name"
}
if {[llength $fanout_buffers]} {
  global_connect
  legalize_new $fanout_buffers
}

set rerouted [clear_changed $start_pins {}]
global_route -end_incremental -congestion_report_file $results/${eco_stage}_congestion.rpt
route_details $results/${eco_stage}_drc_patch.rpt

# Hold
# On the extracted routes, at both corners of both modes. Only the repair's
# buffers and resized cells move, so the rest of the routing stands.
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  write_corner_parasitics $results/${eco_stage}_round$round
  read_extracted $results/${eco_stage}_round$round
  timing_line "round$round"
  set worst_hold [tcl::mathfunc::min {*}[lmap scene $scenes { sta::worst_slack -min -scene $scene }]]
  foreach scene [dict keys $rc_spread] { file delete $results/${eco_stage}_round${round}_$scene.spef }
  if {$worst_hold >= $eco1_hold_margin} break

  set round_cells {}
  foreach inst [$block getInsts] {
    dict set round_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set round_pins [net_pins]
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_timing -hold -hold_margin $eco1_hold_margin -setup_margin $eco_setup_margin
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name] &&
        [dict get $round_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $inst
    }
  }
  set rerouted [lsort -unique [concat $rerouted [clear_changed $round_pins $moved]]]
  global_route -end_incremental -congestion_report_file $results/${eco_stage}_congestion_round$round.rpt
  route_details $results/${eco_stage}_drc_round$round.rpt
}

# Antennas of the rerouted nets
check_antennas -report_file $results/${eco_stage}_antennas.txt

# What the ECO changed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[string match sg13g2_fill* $master]} continue
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  if {$master ne [[$inst getMaster] getName]} { incr resized }
}
set removed 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill* [lindex $entry 0]]} { incr removed }
}
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "spare_cells [llength $spare_cells]"
puts $report "nets_removed $nets_removed"
puts $report "nets_rerouted [llength $rerouted]"

# Views
# They are written ahead of extraction, which drops the router's patches.
write_db $results/$eco_stage.odb
write_def $results/$eco_stage.def
write_verilog -remove_cells $fill_cells $results/$eco_stage.v
write_corner_parasitics $results/$eco_stage
read_extracted $results/$eco_stage
timing_line after
close $report
foreach scene [dict keys $rc_spread] { file delete $results/${eco_stage}_before_$scene.spef }
timing_report $results/${eco_stage}_func
