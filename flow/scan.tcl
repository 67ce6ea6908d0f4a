# Scan insertion by odb: the flops are swapped after the floorplan and
# stitched by place after a first global placement

# The flop takes its scan twin. The masters differ in their pins, so the
# instance is made anew under its own name with its connections carried over.
proc swap_scan_cells {} {
  global scan_twins clock_gate_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set gates 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
      set twin [$db findMaster [dict get $scan_twins $master]]
      set name [$inst getName]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $twin $name]
      foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SCE] connect $scan_enable
      incr swapped
    } elseif {$master eq $clock_gate_master} {
      # Gates that synthesis inferred have their test enable tied off
      set enable [$inst findITerm SCE]
      if {[$enable getNet] ne $scan_enable} {
        set old [$enable getNet]
        $enable disconnect
        $enable connect $scan_enable
        remove_idle_tie $old
        incr gates
      }
    }
  }
  utl::report "Scan: $swapped flops swapped, $gates clock gates joined to scan_en"
}

# A tie cell whose net has no load left goes, net and all
proc remove_idle_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$tie ne ""} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

# The pin or port that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] { return $bterm }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Clock port that reaches a clock pin, through clock gates, buffers and inverters
proc clock_domain {clock_pin} {
  global clock_gate_master
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[string match *dbBTerm* $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop or tie cell behind a data pin, through buffers and inverters
proc source_of {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL" || [string match *tie* [[$inst getMaster] getName]]} { return $inst }
    set input [single_input $inst]
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# A flop has a reset unless a tie cell holds its reset pin
proc has_reset {flop} {
  set pin [$flop findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
  set driver [driver_of [$pin getNet]]
  if {$driver eq "" || [string match *dbBTerm* $driver]} { return 1 }
  return [expr {![string match *tie* [[[$driver getInst] getMaster] getName]]}]
}

# A flop is known from reset on when every flop in its data cone has a reset
# and no SRAM output lies in that cone. Cones larger than limit count as
# unknown.
proc known_after_reset {flop {limit 4000}} {
  set seen [dict create]
  set pending [list $flop]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[dict size $seen] > $limit || [[$inst getMaster] isBlock]} { return 0 }
    if {[$inst findITerm SCD] ne "NULL"} {
      if {![has_reset $inst]} { return 0 }
      set inputs [list [$inst findITerm D]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
    foreach input $inputs {
      if {[$input getNet] eq "NULL"} continue
      set driver [driver_of [$input getNet]]
      if {$driver ne "" && ![string match *dbBTerm* $driver]} { lappend pending [$driver getInst] }
    }
  }
  return 1
}

# Serpentine over bands of rows, upward or downward, each band in turn
# running the other way
proc serpentine {flops band up} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list [expr {$up ? $row : -$row}] $x $flop]
  }
  set order {}
  set group {}
  set current ""
  set forward 1
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {[lindex $entry 0] ne $current && [llength $group]} {
      lappend order {*}[expr {$forward ? $group : [lreverse $group]}]
      set forward [expr {!$forward}]
      set group {}
    }
    set current [lindex $entry 0]
    lappend group [lindex $entry 2]
  }
  lappend order {*}[expr {$forward ? $group : [lreverse $group]}]
  return $order
}

# Chains by clock domain, each in its own strip of the die: up the west half
# of the strip and down the east half, so both ends are near the south edge
# where the scan ports are.
proc stitch_scan_chains {} {
  global chain_counts
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round(15.0 * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      dict lappend flops [clock_domain [$inst findITerm CLK]] $inst
    }
  }
  foreach domain [dict keys $flops] {
    if {![dict exists $chain_counts $domain]} {
      utl::error FLW 101 "Scan: [llength [dict get $flops $domain]] flops in no known clock domain ($domain)"
    }
  }

  # Synchronizer stages: a first stage takes a foreign or constant value, and
  # its second stage must follow it in the chain, so that the first stage
  # feeds one flop alone and no chain ends on it.
  set second_of {}
  dict for {domain members} $flops {
    foreach flop $members {
      set source [source_of [$flop findITerm D]]
      if {$source eq ""} continue
      set foreign [expr {[$source findITerm CLK] eq "NULL" || [clock_domain [$source findITerm CLK]] ne $domain}]
      if {!$foreign} continue
      set loads {}
      foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        dict set second_of [$flop getName] [[lindex $loads 0] getInst]
      }
    }
  }

  utl::report "Scan: [dict size $second_of] synchronizer first stages, each followed by its second stage"

  set port 0
  dict for {domain count} $chain_counts {
    if {![dict exists $flops $domain]} continue
    set members [lsort -integer -index 0 [lmap flop [dict get $flops $domain] { list [lindex [$flop getLocation] 0] $flop }]]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lmap entry [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] { lindex $entry 1 }]
      set half [expr {[llength $strip] / 2}]
      set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                        [serpentine [lrange $strip $half end] $band 0]]
      set chains($domain,$chain) $order
    }

    # Move each second stage behind its first stage
    foreach key [array names chains $domain,*] {
      foreach flop $chains($key) {
        if {![dict exists $second_of [$flop getName]]} continue
        set second [dict get $second_of [$flop getName]]
        foreach other [array names chains $domain,*] {
          set at [lsearch -exact $chains($other) $second]
          if {$at >= 0} { set chains($other) [lreplace $chains($other) $at $at] }
        }
        set at [lsearch -exact $chains($key) $flop]
        set chains($key) [linsert $chains($key) [expr {$at + 1}] $second]
      }
    }

    # The last flop drives scan_out in functional use as well. One that is
    # not known from reset on (no reset, or fed by flops or SRAMs without
    # one) leaves scan_out unknown. Few flops are known, and some strips
    # have none, so each chain ends on the known flop of its clock domain
    # that stands nearest its own last flop, taken from whichever chain
    # held it.
    set paired {}
    dict for {first second} $second_of {
      dict set paired $first 1
      dict set paired [$second getName] 1
    }
    set known {}
    foreach key [lsort [array names chains $domain,*]] {
      lassign [[lindex $chains($key) end] getLocation] end_x end_y
      set ranked {}
      foreach other [array names chains $domain,*] {
        foreach flop $chains($other) {
          lassign [$flop getLocation] x y
          lappend ranked [list [expr {abs($x - $end_x) + abs($y - $end_y)}] $other $flop]
        }
      }
      set found ""
      foreach entry [lsort -integer -index 0 $ranked] {
        lassign $entry distance other flop
        set name [$flop getName]
        if {[dict exists $paired $name]} continue
        if {![dict exists $known $name]} { dict set known $name [known_after_reset $flop] }
        if {[dict get $known $name]} {
          set found $flop
          break
        }
      }
      if {$found eq ""} {
        utl::error FLW 102 "Scan: no flop of $domain is known from reset on to end chain $key"
      }
      set at [lsearch -exact $chains($other) $found]
      set chains($other) [lreplace $chains($other) $at $at]
      lappend chains($key) $found
      dict set paired [$found getName] 1
    }

    for {set chain 0} {$chain < $count} {incr chain} {
      connect_chain $chains($domain,$chain) $port
      utl::report "Scan: chain $port in $domain, [llength $chains($domain,$chain)] flops, last [[lindex $chains($domain,$chain) end] getName]"
      incr port
    }
  }
}

# scan_in[port] to the first flop, each Q to the next SCD, the last Q to scan_out[port]
proc connect_chain {chain port} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$port\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $input connect $previous
  }
  foreach flop $chain {
    set data [$flop findITerm SCD]
    if {[$data getNet] ne "NULL"} { $data disconnect }
    $data connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${port}_[$flop getId]"]
    }
    set previous [$output getNet]
  }

  # The port keeps its output buffer, whose input moves to the chain
  set output [$block findBTerm "scan_out\[$port\]"]
  set driver [driver_of [$output getNet]]
  set buffer [expr {$driver ne "" && [string match *dbITerm* $driver] ? [single_input [$driver getInst]] : ""}]
  if {$buffer ne ""} {
    set old [$buffer getNet]
    $buffer disconnect
    $buffer connect $previous
    remove_idle_tie $old
  } else {
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    remove_idle_tie $old
  }
}

# Buffer tree for scan_en by place: groups of at most scan_fanout loads, each
# under a buffer at the centre of its group, level by level up to the port
proc buffer_scan_enable {} {
  global scan_buffer scan_fanout
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_buffer]
  set root [[$block findBTerm scan_en] getNet]
  set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set level 0
  while {[llength $loads] > $scan_fanout} {
    set next {}
    foreach group [split_by_place $loads $scan_fanout] {
      set count [llength $next]
      set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$count"]
      set net [odb::dbNet_create $block "scan_en_branch_${level}_$count"]
      set x 0
      set y 0
      foreach load $group {
        lassign [$load getAvgXY] found load_x load_y
        if {!$found} { lassign [[$load getInst] getLocation] load_x load_y }
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $load disconnect
        $load connect $net
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
  }
  utl::report "Scan: scan_en tree of $level levels"
}

# Halves a list of pins along its longer side until each part is small enough
proc split_by_place {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set xs {}
  set ys {}
  set keyed {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    if {!$found} { lassign [[$pin getInst] getLocation] x y }
    lappend keyed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}
