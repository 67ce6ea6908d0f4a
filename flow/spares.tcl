# Spare-cell groups on the grid of release 1.3, made on the placed design
# ahead of legalization

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Grid over the rows
set boxes [lmap row [$block getRows] { $row getBBox }]
set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set grid_width [expr {$x1 - $x0}]
set grid_height [expr {$y1 - $y0}]
set pitch [expr {round($spare_pitch * $dbu)}]
set across [expr {max(1, round(double($grid_width) / $pitch))}]
set up [expr {max(1, round(double($grid_height) / $pitch))}]

# SRAMs and logic cells
set sram_boxes {}
set centres {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Grid points
# A point keeps its place on the grid. Only the cells of its group move, by
# legalization.
set halo [expr {round($spare_halo * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
set spare_anchors {}
set spare_dropped {}
for {set j 0} {$j < $up} {incr j} {
  set y [expr {$y0 + (2 * $j + 1) * $grid_height / (2 * $up)}]
  for {set i 0} {$i < $across} {incr i} {
    set x [expr {$x0 + (2 * $i + 1) * $grid_width / (2 * $across)}]
    set sram ""
    foreach entry $sram_boxes {
      lassign $entry name left bottom right top
      if {$x >= $left - $halo && $x <= $right + $halo && $y >= $bottom - $halo && $y <= $top + $halo} {
        set sram $name
        break
      }
    }
    if {$sram ne ""} {
      lappend spare_dropped [list $i $j $x $y "in the halo of $sram"]
      continue
    }
    set cells 0
    foreach {cx cy} $centres {
      if {($cx - $x) ** 2 + ($cy - $y) ** 2 <= $reach ** 2} { incr cells }
    }
    if {$cells < $spare_min_cells} {
      lappend spare_dropped [list $i $j $x $y "$cells logic cells within $spare_reach um"]
      continue
    }
    lappend spare_anchors [list $x $y $cells]
  }
}
utl::report "Spares: grid of $across x $up points, [llength $spare_anchors] groups, [llength $spare_dropped] points dropped"

# Makes a spare cell centred on its grid point, for legalization to place
proc spare_cell {master name x y} {
  global spare_instances
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend spare_instances $inst
  return $inst
}

# Groups
# Every input, clocks and scan pins included, is tied low by the group's own
# tie cells, so the flops have no clock and join no chain.
set tie_master [$db findMaster $spare_tie]
set spare_instances {}
set spare_nets {}
set group 0
foreach anchor $spare_anchors {
  lassign $anchor x y
  set prefix spare_[format %02d $group]
  set inputs {}
  foreach {name copies} $spare_cells {
    set master [$db findMaster $name]
    set kind [string range $name [string length sg13g2_] end]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [spare_cell $master ${prefix}_${kind}_[string index abcdefgh $copy] $x $y]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
      }
    }
  }
  if {[llength $inputs] > $spare_tie_count * $spare_tie_fanout} {
    utl::error FLW 104 "Spares: [llength $inputs] inputs in a group, more than $spare_tie_count tie cells take"
  }

  set tie_nets {}
  for {set copy 0} {$copy < $spare_tie_count} {incr copy} {
    set tie [spare_cell $tie_master ${prefix}_tielo_[string index abcdefgh $copy] $x $y]
    set net [odb::dbNet_create $block [$tie getName]_net]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} { $term connect $net }
    }
    lappend tie_nets $net
    lappend spare_nets $net
  }
  set index 0
  foreach term $inputs {
    $term connect [lindex $tie_nets [expr {$index / $spare_tie_fanout}]]
    incr index
  }
  incr group
}

# Repair leaves the wired spares and their tie nets alone
foreach inst $spare_instances { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }
utl::report "Spares: [llength $spare_instances] cells in $group groups"
