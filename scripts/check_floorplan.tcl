# Floorplan and scan check of a placed DEF: tclsh scripts/check_floorplan.tcl DESIGN.def flow/settings.tcl

lassign $argv def_file settings_file

# Settings, read without the layout tool
foreach {name value} {PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2 PDK_ROOT /opt/pdk RESULTS build/psi SDC_FUNC {} CLK_PERIOD {} THREADS 1} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
proc set_thread_count {args} {}
source $settings_file

set misses {}
proc miss {kind text} {
  lappend ::misses "$kind: $text"
}

# Masters: size, and the direction of each pin
proc read_lef {file} {
  set channel [open $file]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO - SITE { if {[lindex $words end] ne ";"} { set macro [lindex $words 1] } }
      SIZE { if {$macro ne ""} { set ::size($macro) [list [lindex $words 1] [lindex $words 3]] } }
      PIN { set pin [lindex $words 1] }
      DIRECTION { if {$pin ne ""} { set ::direction($macro,$pin) [lindex $words 1] } }
      END { if {[lindex $words 1] eq $pin} { set pin "" } elseif {[lindex $words 1] eq $macro} { set macro "" } }
    }
  }
  close $channel
}
foreach lef $cell_lefs { read_lef $lef }

# The DEF: die, rows, components, pins and nets, a statement at a time
set channel [open $def_file]
set text [read $channel]
close $channel
set section ""
set units 1000.0
set rows {}
set components {}
set pins {}
foreach statement [split [string map {\\ ""} $text] ";"] {
  set words [regexp -all -inline {\S+} $statement]
  # END lines carry no semicolon, so they begin the next statement
  while {[lindex $words 0] eq "END"} {
    set section ""
    set words [lrange $words 2 end]
  }
  set first [lindex $words 0]
  if {$first in {COMPONENTS PINS NETS SPECIALNETS}} { set section $first; continue }
  switch -- $first {
    UNITS { set units [expr {double([lindex $words 3])}] }
    DIEAREA { lassign [lmap index {2 3 6 7} { lindex $words $index }] die_x0 die_y0 die_x1 die_y1 }
    ROW { lappend rows [lrange $words 3 end] }
  }
  if {$first ne "-"} continue
  set name [lindex $words 1]
  switch -- $section {
    COMPONENTS {
      set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM|COVER)$}]
      if {$at < 0} { miss placement "$name is not placed"; continue }
      dict set components $name [list [lindex $words 2] [lindex $words $at+2] [lindex $words $at+3] [lindex $words $at+5]]
    }
    PINS {
      if {"SPECIAL" in $words} continue
      set layer [lindex $words [expr {[lsearch $words LAYER] + 1}]]
      set at [lsearch -regexp $words {^(PLACED|FIXED)$}]
      dict set pins $name [list $layer [lindex $words $at+2] [lindex $words $at+3]]
    }
    NETS {
      set connections {}
      set tokens [lsearch -all -inline -not -regexp [lrange $words 2 end] {^\+|^(USE|SIGNAL|CLOCK|POWER|GROUND|RESET|SCAN)$}]
      foreach {open instance pin close} $tokens {
        if {$open ne "("} break
        lappend connections [list $instance $pin]
      }
      set net($name) $connections
      foreach connection $connections { set pin_net([join $connection /]) $name }
    }
  }
}

# Macros, halos and orientations
set line_macros {}
set upright_macros {}
set cell_area 0.0
set macro_area 0.0
dict for {name placement} $components {
  lassign $placement master x y orient
  lassign $size($master) width height
  if {$orient in {W E FW FE}} { lassign [list $height $width] width height }
  set box [list [expr {$x / $units}] [expr {$y / $units}] [expr {$x / $units + $width}] [expr {$y / $units + $height}]]
  dict set boxes $name $box
  if {$master eq $sram_master} {
    set macro_area [expr {$macro_area + $width * $height}]
    if {[string match u_integrator* $name]} { lappend upright_macros $name } else { lappend line_macros $name }
  } elseif {![string match *fill* $master]} {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set def_orient {R0 N R90 W R180 S R270 E MX FS MY FN MXR90 FW MYR90 FE}
foreach name $line_macros {
  set orient [lindex [dict get $components $name] 3]
  if {$orient ni [lmap o $line_orients { dict get $def_orient $o }]} { miss orientation "line SRAM $name faces $orient" }
}
foreach name $upright_macros {
  set orient [lindex [dict get $components $name] 3]
  if {$orient ni [lmap o $upright_orients { dict get $def_orient $o }]} { miss orientation "previous-row SRAM $name faces $orient" }
}
if {[llength $line_macros] != 6 || [llength $upright_macros] != 1} {
  miss orientation "[llength $line_macros] line SRAMs and [llength $upright_macros] previous-row SRAMs, not 6 and 1"
}
set macros [concat $line_macros $upright_macros]
foreach name $macros {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  foreach other $macros {
    if {[string compare $other $name] <= 0} continue
    lassign [dict get $boxes $other] u0 v0 u1 v1
    set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
    set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
    if {max($gap_x, $gap_y) < 2 * $macro_halo - 0.01} {
      miss halo "$name and $other stand [format %.2f [expr {max($gap_x, $gap_y)}]] um apart, less than two halos"
    }
  }
}
set crowded 0
dict for {name placement} $components {
  if {$name in $macros} continue
  lassign [dict get $boxes $name] x0 y0 x1 y1
  foreach macro $macros {
    lassign [dict get $boxes $macro] u0 v0 u1 v1
    if {$x0 < $u1 + $macro_halo - 0.01 && $u0 - $macro_halo + 0.01 < $x1 && $y0 < $v1 + $macro_halo - 0.01 && $v0 - $macro_halo + 0.01 < $y1} {
      if {$crowded < 5} { miss halo "$name lies within $macro_halo um of $macro" }
      incr crowded
    }
  }
}

# Utilization over the core, which the rows span
set core_x0 1e9
set core_y0 1e9
set core_x1 0
set core_y1 0
foreach row $rows {
  lassign $row x y orient do count by one step step_x
  set core_x0 [expr {min($core_x0, $x / $units)}]
  set core_y0 [expr {min($core_y0, $y / $units)}]
  set core_x1 [expr {max($core_x1, ($x + $count * $step_x) / $units)}]
  set core_y1 [expr {max($core_y1, $y / $units + [lindex $size($site) 1])}]
}
set utilization [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
# A grade that takes a given outline is held to that outline instead
if {[info exists fixed_die]} {
  set found_die [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] { expr {$value / $units} }]
  foreach want $fixed_die found $found_die {
    if {abs($want - $found) > 0.001} { miss outline "die is $found_die, not $fixed_die" ; break }
  }
  foreach want $fixed_core found [list $core_x0 $core_y0 $core_x1 $core_y1] {
    if {abs($want - $found) > 0.001} { miss outline "core is $core_x0 $core_y0 $core_x1 $core_y1, not $fixed_core" ; break }
  }
} elseif {abs($utilization - $target_utilization) > 0.02} {
  miss utilization "[format %.1f [expr {100 * $utilization}]]% against [format %.0f [expr {100 * $target_utilization}]]% +-2"
}

# Pins: side by prefix, and layers within the signal layers
lassign [split $routing_layers -] low_layer high_layer
set signal_layers [lrange $track_layers [lsearch $track_layers $low_layer] [lsearch $track_layers $high_layer]]
if {$routing_layers ne "Metal2-Metal5"} { miss layers "signal layers are $routing_layers, not Metal2-Metal5" }
set die_x0 [expr {$die_x0 / $units}]
set die_y0 [expr {$die_y0 / $units}]
set die_x1 [expr {$die_x1 / $units}]
set die_y1 [expr {$die_y1 / $units}]
set middle [expr {($die_y0 + $die_y1) / 2.0}]
dict for {name pin} $pins {
  lassign $pin layer x y
  set x [expr {$x / $units}]
  set y [expr {$y / $units}]
  set distances [list left [expr {$x - $die_x0}] right [expr {$die_x1 - $x}] bottom [expr {$y - $die_y0}] top [expr {$die_y1 - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set wanted ""
  set banded 0
  if {[regexp {^(pix_|clk$|rst_n$)} $name]} { set wanted left; set banded 1 }
  if {[string match res_* $name]} { set wanted right; set banded 1 }
  if {[string match ring_* $name]} { set wanted top }
  if {[string match scan_* $name]} { set wanted bottom }
  if {$wanted ne "" && $side ne $wanted} { miss "pin side" "$name is on the $side edge, not the $wanted" }
  if {$banded && abs($y - $middle) > $pin_band / 2.0 + 1.0} { miss "pin side" "$name is [format %.0f [expr {abs($y - $middle)}]] um from mid-height" }
  if {$layer ni $signal_layers} { miss "pin layer" "$name is on $layer" }
}

# Scan chains: from each scan_in to its scan_out, through buffers, in one clock domain
proc driver {net_name} {
  foreach connection $::net($net_name) {
    lassign $connection instance pin
    if {$instance eq "PIN"} {
      if {[string match scan_out* $pin] || [string match res_* $pin] || [string match ring_out* $pin]} continue
      return [list PIN $pin]
    }
    set master [lindex [dict get $::components $instance] 0]
    if {[info exists ::direction($master,$pin)] && $::direction($master,$pin) eq "OUTPUT"} { return $connection }
  }
  return ""
}
proc inputs_of {instance} {
  set master [lindex [dict get $::components $instance] 0]
  lmap key [array names ::direction $master,*] {
    expr {$::direction($key) eq "INPUT" && [info exists ::pin_net($instance/[lindex [split $key ,] 1])] ? [lindex [split $key ,] 1] : [continue]}
  }
}
proc clock_domain {instance} {
  set net_name $::pin_net($instance/CLK)
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver $net_name] source pin
    if {$source eq ""} { return "" }
    if {$source eq "PIN"} { return $pin }
    set master [lindex [dict get $::components $source] 0]
    if {$master eq $::clock_gate_master} {
      set net_name $::pin_net($source/CLK)
    } elseif {[llength [set inputs [inputs_of $source]]] == 1} {
      set net_name $::pin_net($source/[lindex $inputs 0])
    } else {
      return ""
    }
  }
  return ""
}

# The next flop of a chain behind a net, or its scan_out, through buffers
proc next_in_chain {net_name port} {
  set nets [list $net_name]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach name $nets {
      foreach connection $::net($name) {
        lassign $connection instance pin
        if {$instance eq "PIN"} {
          if {$pin eq "scan_out\[$port\]"} { return [list end $pin] }
          continue
        }
        if {$pin eq "SCD"} { return [list flop $instance] }
      }
      foreach connection $::net($name) {
        lassign $connection instance pin
        if {$instance eq "PIN" || [info exists ::pin_net($instance/SCD)]} continue
        set master [lindex [dict get $::components $instance] 0]
        if {[llength [inputs_of $instance]] != 1 || $::direction($master,$pin) ne "INPUT"} continue
        foreach key [array names ::direction $master,*] {
          set output [lindex [split $key ,] 1]
          if {$::direction($key) eq "OUTPUT" && [info exists ::pin_net($instance/$output)]} {
            lappend further $::pin_net($instance/$output)
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

set chains 0
set expected_chains [tcl::mathop::+ {*}[dict values $chain_counts]]
# Spare flops are tied and on no chain
set scan_flops [llength [lmap {name placement} $components {
  expr {[info exists pin_net($name/SCD)] && ![string match spare_* $name] ? $name : [continue]}
}]]
set chained 0
for {set port 0} {[dict exists $pins "scan_in\[$port\]"]} {incr port} {
  set net_name $pin_net(PIN/scan_in\[$port\])
  set domains {}
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    lassign [next_in_chain $net_name $port] kind found
    if {$kind ne "flop"} {
      set ended [expr {$kind eq "end"}]
      break
    }
    dict incr domains [clock_domain $found]
    incr length
    set net_name $pin_net($found/Q)
  }
  if {!$ended} { miss "scan chain" "scan_in\[$port\] does not reach scan_out\[$port\] (broken after $length flops)"; continue }
  if {$length == 0} continue
  incr chains
  incr chained $length
  if {[dict size $domains] != 1} { miss "scan chain" "chain $port mixes clock domains: $domains" }
}
if {$chains != $expected_chains} { miss "scan chain" "$chains chains, not $expected_chains" }
if {$chained != $scan_flops} { miss "scan chain" "$chained of $scan_flops scan flops are on a chain" }

foreach line $misses { puts "MISS $line" }
puts [format "Floorplan check: %d misses; utilization %.1f%%, %d chains over %d flops, %d pins" \
  [llength $misses] [expr {100 * $utilization}] $chains $chained [dict size $pins]]
exit [expr {[llength $misses] ? 1 : 0}]
