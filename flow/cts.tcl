# Clock trees of the imager, SRAM clock taps, timing repair at both corners
source flow/settings.tcl
source flow/clocks.tcl
source flow/timing_report.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/3_place.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Port buffers
# Every input that switches gets a buffer of its own ahead of the logic. The
# clocks and the inputs held by case analysis are left out, and scan_en
# keeps its tree from placement.
buffer_ports {*}$port_buffers
detailed_placement

# Pins whose net now meets buffers alone, listed for the hold ECO
source flow/port_buffers.tcl
set block [ord::get_db_block]
set buffered_pins [open $results/4_cts_port_buffers.txt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[buffers_only $net]} { puts $buffered_pins [$bterm getName] }
}
close $buffered_pins

# SRAM clock pins off the tree
# The tree would balance the SRAMs with the registers. They are taken off
# and hung on earlier taps once the tree stands.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set clock_net [[$block findBTerm clk] getNet]
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}

# Trees
# The limit on skew keeps the builder from spending skew on timing, which
# would move the port registers off the mean arrival that the port budgets
# count from. Clock gates are not copied, so they stay as synthesized.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones
report_cts -out_file $results/4_cts_tree.txt

# A clock whose few sinks hang on its port still gets a root buffer
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $cts_buffers} { set buffered 1 }
  }
  if {!$buffered} {
    utl::report "Clock $clock has no tree, so its port gets a buffer"
    insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -buffer_name ${clock}_root
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM gets its own buffer beside its clock pin, fed from the tree net
# and of the size whose arrival puts the pin sram_clock_lead ahead of the
# mean of its read registers at the slow corner. A tap is a tree net with a
# load to spare under the fanout limit, never behind a clock gate, and
# serves one SRAM.
set taps {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$net ne $clock_net && $loads < $cts_cluster_size} { lappend taps $net }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $cts_buffers} continue
    lappend pending [[$inst findITerm X] getNet]
  }
}
utl::report "SRAM taps: [llength $taps] tree nets with a load to spare"

# Distance of an arrival from its target, an early one weighted
proc tap_cost {arrival target} {
  global sram_tap_early_weight
  set error [expr {$arrival - $target}]
  expr {$error > 0 ? $error : -$error * $sram_tap_early_weight}
}

# Choices of an SRAM: the taps whose arrival comes nearest its target, each
# with the buffer size of least cost, measured with the other SRAMs hung
proc sram_tap_choices {sram buffer target taps} {
  global sram_clock_buffers sram_tap_candidates
  set block [ord::get_db_block]
  set sram_pin [sta::find_pin "[$sram getName]/A_CLK"]
  lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
  set ranked {}
  foreach tap $taps {
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set tap_arrival [clock_arrival [sta::find_pin "[[$driver getInst] getName]/X"] slow]
    if {$tap_arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    lappend ranked [list [expr {abs($tap_arrival + 0.15 - $target) + $distance / 2000.0}] $tap]
  }

  set input [$buffer findITerm A]
  set hung [$input getNet]
  set hung_size [[$buffer getMaster] getName]
  set choices {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_candidates - 1}]] {
    set tap [lindex $entry 1]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $tap
    set best {}
    foreach size $sram_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set arrival [clock_arrival $sram_pin slow]
      set cost [tap_cost $arrival $target]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $tap $size $arrival] }
    }
    lappend choices $best
  }

  if {[$input getNet] ne "NULL"} { $input disconnect }
  if {$hung ne "NULL"} { $input connect $hung }
  $buffer swapMaster [[ord::get_db] findMaster $hung_size]
  return [lsort -real -index 0 $choices]
}

# Taps of all SRAMs together, one SRAM to a tap: the assignment whose worst
# cost is least, and of those the one with the least total
proc assign_sram_taps {choices} {
  global assign_best
  set assign_best [list 1e30 1e30 {}]
  set order [lsort -real -decreasing -index 2 [lmap {sram options} $choices {
    list $sram $options [lindex $options 0 0]
  }]]
  assign_search $order {} 0 0 {}
  return [lindex $assign_best 2]
}

proc assign_search {order taken worst total picked} {
  global assign_best
  lassign $assign_best best_worst best_total
  if {$worst > $best_worst} return
  if {![llength $order]} {
    if {$worst < $best_worst || $total < $best_total} {
      set assign_best [list $worst $total $picked]
    }
    return
  }
  set bound $total
  foreach entry $order { set bound [expr {$bound + [lindex $entry 2]}] }
  if {$worst == $best_worst && $bound >= $best_total} return

  lassign [lindex $order 0] sram options
  foreach option $options {
    lassign $option cost tap
    if {$cost > $best_worst} break
    if {$tap in $taken} continue
    assign_search [lrange $order 1 end] [concat $taken [list $tap]] [expr {max($worst, $cost)}] \
      [expr {$total + $cost}] [concat $picked [list $sram $option]]
    lassign $assign_best best_worst best_total
  }
}

set buffer_master [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]]
foreach sram $srams {
  set readers [lmap register [read_registers $sram] { sta::find_pin "[$register getName]/CLK" }]
  dict set targets $sram [expr {[mean [lmap pin $readers { clock_arrival $pin slow }]] - $sram_clock_lead}]
  dict set reader_counts $sram [llength $readers]

  set clock_pin [$sram findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set leaf [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm X] connect $leaf
  $clock_pin connect $leaf
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  dict set buffers $sram $buffer
}
detailed_placement

proc hang_sram_clock {buffer tap size} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $tap
  $buffer swapMaster [[ord::get_db] findMaster $size]
}

# A buffer on an upper tree net delays the SRAMs whose taps lie below it,
# so a second pass measures the choices again with every SRAM hung. Taken
# in turn, each SRAM gets the best of the taps that the others left free.
set used {}
foreach pass {1 2} {
  if {$sram_tap_assignment eq "joint"} {
    set choices {}
    foreach sram $srams {
      dict set choices $sram [sram_tap_choices $sram [dict get $buffers $sram] [dict get $targets $sram] $taps]
    }
    set assignment [assign_sram_taps $choices]
    if {[dict size $assignment] != [llength $srams]} {
      utl::error FLW 8 "No tap assignment serves every SRAM with a tap of its own"
    }
    dict for {sram option} $assignment {
      lassign $option cost tap size
      hang_sram_clock [dict get $buffers $sram] $tap $size
      dict set used $sram $tap
    }
  } else {
    foreach sram $srams {
      set free $taps
      dict for {other tap} $used {
        if {$other ne $sram} { set free [lsearch -all -inline -not -exact $free $tap] }
      }
      set buffer [dict get $buffers $sram]
      lassign [lindex [sram_tap_choices $sram $buffer [dict get $targets $sram] $free] 0] cost tap size
      hang_sram_clock $buffer $tap $size
      dict set used $sram $tap
    }
  }
}

estimate_parasitics -placement
set report [open $results/4_cts_sram_taps.txt w]
puts $report [format "%-36s %8s %8s %8s %-28s %s" sram readers target_ns arrival_ns tap buffer]
foreach sram $srams {
  set buffer [dict get $buffers $sram]
  puts $report [format "%-36s %8d %8.3f %8.3f %-28s %s" [$sram getName] [dict get $reader_counts $sram] \
    [dict get $targets $sram] [clock_arrival [sta::find_pin "[$sram getName]/A_CLK"] slow] \
    [[dict get $used $sram] getName] [[$buffer getMaster] getName]]
}
close $report

# Repairs would size the tap buffers again and lose the lead
dict for {sram buffer} $buffers {
  set_dont_touch [$buffer getName]
}

# Repair with the tree's latencies
# The port delays count from the mean register arrival, so the constraints
# are read again once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Repair sizes and buffers but keeps the logic of synthesis, which the
# equivalence check follows more easily.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
timing_report $results/4_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
