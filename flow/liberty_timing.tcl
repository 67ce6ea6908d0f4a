# Routed timing of the imager at one corner, in the terms of its timing model
source flow/settings.tcl
source flow/clocks.tcl
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)

# Corners
set corners [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ  {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corners $corner] cell_corner sram_corner

# Design, as for the model
# Without routing there is no SPEF, and the check stops here.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_views/lib/${sram_master}_$sram_corner.lib
read_db $::env(HANDOFF_DB)
read_spef $handoff/psi_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Figures, one a line, in ns and pF
set out [open $::env(LIBERTY_TIMING) w]
puts $out [join {class pin related type transition side value where} \t]

proc record {class pin related type transition side value where} {
  puts $::out [join [list $class $pin $related $type $transition $side [format %.6f $value] $where] \t]
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# Transitions at the ports and loads on the outputs
foreach port [concat [all_inputs] [all_outputs]] {
  foreach rf {rise fall} {
    foreach {side limit} {early min late max} {
      record slew [get_full_name $port] - - $rf $side [get_property $port slew_${limit}_$rf] -
    }
  }
}
foreach port [all_outputs] {
  record load [get_full_name $port] - - - - [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] -
}

# Setup and hold at the inputs
# The model keeps the worst endpoint of each port, so every endpoint is
# taken. The start point's arrival holds the port budget and the latency of
# its reference pin, both of which the model leaves to the top.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach rf {rise fall} {
    foreach {delay class} {max setup min hold} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || [$end is_output_delay]} continue
        set data [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]
        set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
        if {$class eq "setup"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        set kind [expr {[$end is_path_delay] ? "path_delay" : "check"}]
        set type ${class}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        record $class $name [get_name [$edge clock]] $type $rf $kind [ns $value] [get_full_name [$end pin]]
      }
    }
  }
}

# Clock to output
# Only launches at registers and SRAMs count, because the model's session
# has no port delays.
foreach clock [all_clocks] {
  set waveform [$clock waveform]
  foreach edge {rise fall} type {rising_edge falling_edge} time $waveform {
    set launch [all_registers -${edge}_clock $clock -clock_pins]
    if {![llength $launch]} continue
    foreach port [all_outputs] {
      foreach rf {rise fall} {
        foreach {delay side} {max late min early} {
          foreach end [find_timing_paths -from $launch -${rf}_to $port -path_delay $delay -endpoint_path_count 1] {
            record clock_to_output [get_full_name $port] [get_name $clock] $type $rf $side \
              [ns [expr {[$end data_arrival_time] - $time}]] [get_full_name [$end startpoint]]
          }
        }
      }
    }
  }
}

# Clock arrival at the register and SRAM clock pins
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set sram [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master}]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict lappend arrivals $clock [list rise $early $late $sram [get_full_name $pin]]
    } elseif {[regexp {^\((\S+) v\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      set fall [lindex [[sta::find_clock $clock] waveform] 1]
      set early [expr {$early - [sta::time_sta_ui $fall]}]
      set late [expr {$late - [sta::time_sta_ui $fall]}]
      dict lappend arrivals $clock [list fall $early $late $sram [get_full_name $pin]]
    }
  }
}

dict for {clock sinks} $arrivals {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  foreach rf {rise fall} {
    set edges [lsearch -all -inline -index 0 $sinks $rf]
    set first [lindex [lsort -real -index 1 $edges] 0]
    set last [lindex [lsort -real -index 2 $edges] end]
    record insertion $port - min_clock_tree_path $rf early [lindex $first 1] [lindex $first 4]
    record insertion $port - max_clock_tree_path $rf late [lindex $last 2] [lindex $last 4]
  }

  # Rising edge at the registers and at each SRAM, midway between early and late
  set registers {}
  foreach sink [lsearch -all -inline -index 0 $sinks rise] {
    lassign $sink rf early late sram pin
    set time [expr {($early + $late) / 2.0}]
    if {$sram} {
      record arrival $port - sram rise - $time $pin
    } else {
      lappend registers [list $time $pin]
    }
  }
  if {[llength $registers]} {
    set ordered [lsort -real -index 0 $registers]
    record arrival $port - registers_earliest rise - {*}[lindex $ordered 0]
    record arrival $port - registers_latest rise - {*}[lindex $ordered end]
    record arrival $port - registers_mean rise - [mean [lmap sink $registers { lindex $sink 0 }]] [llength $registers]
  }
}

# Pulse width
# The model asks at the clock port for the widest pulse that any pin needs
# after the tree has stretched or shrunk it. That is the pin's phase less its
# slack.
with_output_to_variable text {report_check_types -min_pulse_width -max_count 1000000 -digits 6}
set widths {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin level required actual slack]} continue
  foreach clock [get_property [sta::find_pin $pin] clocks] {
    lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
    set period [sta::time_sta_ui [$clock period]]
    set phase [expr {$level eq "high" ? $fall - $rise : $period - ($fall - $rise)}]
    set width [expr {$phase - $slack}]
    set key [list [get_name $clock] $level]
    if {![dict exists $widths $key] || $width > [lindex [dict get $widths $key] 0]} {
      dict set widths $key [list $width $pin]
    }
  }
}
dict for {key found} $widths {
  lassign $key clock level
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  record pulse_width $port $port min_pulse_width [expr {$level eq "high" ? "rise" : "fall"}] - {*}$found
}

# Least period
# find_clk_min_period with 0 gives the figure of report_clock_min_period,
# port paths left out, to more digits than that report prints.
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  record period $port $port minimum_period - - [ns [sta::find_clk_min_period $clock 0]] -
}

close $out
