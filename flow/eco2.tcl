# Release 1.4: one routing pass of the metal-only ECO in a scratch session
# from the DEF. Every net that the pass does not route is held as special
# wiring, so the router cannot move it. The prune pass cuts the mapped pins
# from their old nets and lets the router trim the wire that led to them.
# The connect pass joins the mapped pins below Metal4; a net whose wire
# reaches higher keeps it, held as its own special wiring, and its new pins
# are routed to a block pin placed on that wire.
source flow/settings.tcl
source flow/eco2_settings.tcl

set pass $::env(ECO2_PASS)
set out $::env(ECO2_TO)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(ECO2_FROM)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $out.txt w]

# Mapping
set connections {}
set file [open $::env(ECO2_MAPPING)]
while {[gets $file line] >= 0} {
  if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
  lassign $line cell pin net
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { utl::error FLW 401 "ECO: cell $cell of the mapping is not in the layout" }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { utl::error FLW 402 "ECO: cell $cell has no pin $pin" }
  lappend connections [list $term $net]
}
close $file

# Shapes of a net's wire, for the record of what changed
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend shapes [list [[$via getBottomLayer] getName] [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Turns a net's wire into special wiring of the same net
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return }
  set special [odb::dbSWire_create $net FIXED]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

proc release_wire {net} {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# A wire's shapes above the connect pass's layers: wire on a higher layer
# and vias from its top layer up
proc upper_shapes {shapes top_layer} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  set upper {}
  foreach shape $shapes {
    lassign $shape layer kind
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top || ($kind ne "wire" && $level >= $top)} { lappend upper $shape }
  }
  return $upper
}

# Edits of the pass
# A pin whose net changes leaves its old net in the prune pass and joins
# its new one in the connect pass.
set routed {}
set branches {}
set uppers {}
set losing {}
set gaining {}
foreach entry $connections {
  lassign $entry term name
  set old [$term getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name eq $name} continue
  if {$pass eq "prune"} {
    if {$old ne "NULL"} {
      $term disconnect
      dict set losing $old_name $old
    }
  } else {
    if {$old ne "NULL"} { utl::error FLW 403 "ECO: [[$term getInst] getName]/[[$term getMTerm] getName] is still on $old_name after pruning" }
    if {$name eq "-"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      if {![string match eco2_* $name]} { utl::error FLW 404 "ECO: net $name is not in the layout" }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    $term connect $net
    dict lappend gaining [$net getName] $term
  }
}

set before {}
if {$pass eq "prune"} {
  # A net left with one pin or none loses its whole wire, which must lie
  # below the frozen layers; the others keep theirs and are trimmed
  dict for {name net} $losing {
    dict set before $name [wire_shapes $net]
    if {[pin_count $net] < 2} {
      foreach shape [dict get $before $name] {
        if {[lindex $shape 0] in $eco2_frozen_layers} { utl::error FLW 405 "ECO: the wire of $name reaches [lindex $shape 0]" }
      }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set routed $name $net
      puts $report "cleared $name"
    } else {
      dict set routed $name $net
      puts $report "trimmed $name"
    }
  }
} else {
  dict for {name terms} $gaining {
    set net [$block findNet $name]
    dict set before $name [wire_shapes $net]
    dict set routed $name $net
    if {[$net getWire] eq "NULL"} {
      puts $report "routed $name"
      continue
    }

    # A net whose wire stays on the pass's layers is routed as it is: the
    # router keeps its wire, adds the new pins, and can move it aside
    set above 0
    foreach shape [dict get $before $name] {
      lassign $shape layer kind
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level > [[$tech findLayer $eco2_top_layer] getRoutingLevel] ||
          ($kind ne "wire" && $level >= [[$tech findLayer $eco2_top_layer] getRoutingLevel])} { set above 1 }
    }
    if {!$above} {
      puts $report "extended $name"
      continue
    }

    # Block pin at the via of the start's wire nearest the new pins, on its
    # Metal2 or Metal3. The branch then starts at a point of the old wire, so
    # the two join as one path and not by overlap alone.
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      set box [$term getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $terms]}]
    set y [expr {$sum_y / [llength $terms]}]
    set best ""
    foreach shape [dict get $before $name] {
      lassign $shape layer kind x_min y_min x_max y_max
      if {$kind eq "wire"} continue
      set via [$tech findVia $kind]
      set box [$via getBBox]
      set origin_x [expr {$x_min - [$box xMin]}]
      set origin_y [expr {$y_min - [$box yMin]}]
      set points {}
      foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[$end getName] in {Metal2 Metal3}} { lappend points [list [$end getName] $origin_x $origin_y] }
      }
      foreach point $points {
        lassign $point point_layer point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} { utl::error FLW 406 "ECO: net $name has no Metal2 or Metal3 wire to join" }
    hold_wire $net
    set detached {}
    foreach term [$net getITerms] {
      if {$term ni $terms} {
        lappend detached $term
        $term disconnect
      }
    }
    set bterm [odb::dbBTerm_create $net eco2_join_$name]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $best layer point_x point_y
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$point_x - $half}] [expr {$point_y - $half}] \
      [expr {$point_x + $half}] [expr {$point_y + $half}]
    $bpin setPlacementStatus FIRM
    dict set branches $name [list [list $bterm] $detached]
    puts $report "joined $name on $layer at [format {%.3f %.3f} {*}[lmap v [lrange $best 1 2] { expr {double($v) / [$block getDbUnitsPerMicron]} }]]"
  }
}

# Nets trimmed by the prune pass are routed again too, so that their wire
# can give way at the pins of the spare cells, unless their wire reaches
# above the pass's layers: routed again on them, it would leave Metal4
if {$pass eq "connect"} {
  set file [open $::env(ECO2_TRIMMED)]
  while {[gets $file line] >= 0} {
    set net [$block findNet [lindex [split $line] 0]]
    set name [$net getName]
    if {[dict exists $routed $name]} continue
    set shapes [wire_shapes $net]
    set above 0
    foreach shape $shapes {
      lassign $shape layer kind
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level > [[$tech findLayer $eco2_top_layer] getRoutingLevel] ||
          ($kind ne "wire" && $level >= [[$tech findLayer $eco2_top_layer] getRoutingLevel])} { set above 1 }
    }
    dict set before $name $shapes
    dict set routed $name $net
    if {!$above} {
      puts $report "rerouted $name"
      continue
    }

    # Its wire above Metal3 stays, held as its own special wiring, and the
    # rest is routed again to a block pin on the Metal3 of each Via3
    set upper [upper_shapes $shapes $eco2_top_layer]
    set special [odb::dbSWire_create $net FIXED]
    set landings {}
    foreach shape $upper {
      lassign $shape layer kind x_min y_min x_max y_max
      if {$kind eq "wire"} {
        odb::dbSBox_create $special [$tech findLayer $layer] $x_min $y_min $x_max $y_max NONE
        continue
      }
      set via [$tech findVia $kind]
      set box [$via getBBox]
      set origin_x [expr {$x_min - [$box xMin]}]
      set origin_y [expr {$y_min - [$box yMin]}]
      odb::dbSBox_create $special $via $origin_x $origin_y NONE
      if {[[$via getBottomLayer] getName] eq $eco2_top_layer} { lappend landings [list $origin_x $origin_y] }
    }
    odb::dbWire_destroy [$net getWire]
    set bterms {}
    set layer [$tech findLayer $eco2_top_layer]
    set half [expr {[$layer getWidth] / 2}]
    foreach landing $landings {
      lassign $landing point_x point_y
      set bterm [odb::dbBTerm_create $net eco2_keep_${name}_[llength $bterms]]
      $bterm setSigType SIGNAL
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$point_x - $half}] [expr {$point_y - $half}] [expr {$point_x + $half}] [expr {$point_y + $half}]
      $bpin setPlacementStatus FIRM
      lappend bterms $bterm
    }
    dict set branches $name [list $bterms {}]
    dict set uppers $name $upper
    puts $report "rerouted $name below [lindex [lsort -unique [lmap shape $upper { lindex $shape 0 }]] 0] and up, to [llength $landings] Via3 landings"
  }
  close $file
}

# Every other net is held
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  hold_wire $net
  $net setSpecial
  incr held
}
puts $report "held $held"

# Metal fill around the new connections
set fill_areas {}
if {$pass eq "connect" && [llength [$block getFills]]} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($eco2_fill_margin * $dbu)}]
  dict for {name net} $routed {
    set x_min ""
    foreach term [$net getITerms] {
      set box [$term getBBox]
      if {$x_min eq ""} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max }
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    lappend fill_areas [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
  }
  set removed 0
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni $eco2_fill_layers} continue
    set box [$fill getRect]
    foreach area $fill_areas {
      lassign $area x_min y_min x_max y_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  puts $report "fill_removed $removed"
}

# Route
if {$pass eq "prune"} {
  set top $eco2_prune_top_layer
} else {
  set top $eco2_top_layer
}
set_routing_layers -signal $eco2_bottom_layer-$top
global_route -congestion_report_file $out.congestion.rpt
detailed_route -output_drc $out.drc.rpt -bottom_routing_layer $eco2_bottom_layer -top_routing_layer $top -verbose 1

# Fill back, in each area, on the layers it was taken from
if {[llength $fill_areas]} {
  set before_fill [llength [$block getFills]]
  foreach area $fill_areas {
    density_fill -rules $eco2_fill_rules -area [lmap value $area { expr {double($value) / [$block getDbUnitsPerMicron]} }]
  }
  puts $report "fill_added [expr {[llength [$block getFills]] - $before_fill}]"
}

# What changed, by layer
dict for {name net} $routed {
  set after [wire_shapes $net]
  if {[dict exists $uppers $name]} {
    set after [concat [dict get $uppers $name] $after]
  } elseif {[dict exists $branches $name]} {
    set after [concat [dict get $before $name] $after]
  }
  set layers {}
  foreach shape [concat [dict get $before $name] $after] {
    if {$shape in [dict get $before $name] && $shape in $after} continue
    lassign $shape layer kind
    if {$kind eq "wire"} {
      lappend layers $layer
    } else {
      foreach box [[$tech findVia $kind] getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  puts $report "net $name shapes [llength [dict get $before $name]] to [llength $after] layers {$layers}"
  foreach layer $layers {
    if {$layer in $eco2_frozen_layers} { utl::error FLW 407 "ECO: net $name changed $layer" }
  }
}

# Back to a plain layout, with only the routed nets' wire written
dict for {name entry} $branches {
  lassign $entry bterms detached
  set net [$block findNet $name]
  release_wire $net
  foreach bterm $bterms { odb::dbBTerm_destroy $bterm }
  foreach term $detached { $term connect $net }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    release_wire $net
    $net clearSpecial
  }
}
write_def $out.def
set file [open $out.nets w]
dict for {name net} $routed {
  puts $file "$name [expr {[dict exists $uppers $name] ? "upper" : [dict exists $branches $name] ? "extend" : "replace"}]"
}
close $file
close $report
