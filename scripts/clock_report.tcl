# Clock arrivals of a saved stage (CLOCK_STAGE, default 6_final) at both corners, SRAM clock pins included
source flow/settings.tcl
source flow/clocks.tcl
source flow/timing_report.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/$stage.odb
source $rc_script
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
# Extracted parasitics where the stage has them, estimates before routing
if {[file exists $results/${stage}_slow.spef]} {
  read_corner_parasitics $results/$stage
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# Sinks by clock: registers and SRAM clock pins
set block [ord::get_db_block]
set registers {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  } elseif {[is_register $inst]} {
    lappend registers $inst
  }
}
foreach scene {slow fast} {
  foreach inst $registers {
    dict for {clock time} [clock_arrivals [clock_pin $inst] $scene] {
      dict set arrival $scene $clock [$inst getName] $time
    }
  }
  foreach inst $srams {
    dict for {clock time} [clock_arrivals [sta::find_pin "[$inst getName]/A_CLK"] $scene] {
      dict set sram_arrival $scene $clock [$inst getName] $time
    }
  }
}

set report [open $results/${stage}_clock_report.txt w]
puts $report "Clocks of $stage, $parasitics parasitics, arrivals in ns midway between early and late"
puts $report ""
puts $report [format "%-9s %-5s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach scene {slow fast} {
  foreach clock [lsort [dict keys [dict get $arrival $scene]]] {
    set times [dict values [dict get $arrival $scene $clock]]
    set groups [list registers $times]
    if {[dict exists $sram_arrival $scene $clock]} {
      lappend groups "with SRAMs" [concat $times [dict values [dict get $sram_arrival $scene $clock]]]
    }
    foreach {label values} $groups {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%-9s %-5s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $scene $label [llength $values] \
        $low [mean $values] $high [expr {$high - $low}]]
    }
  }
}

# SRAM lead
# The read path counts on it, so a lead at the slow corner short of the
# setting by more than 50 ps fails the report.
set short_leads {}
puts $report ""
puts $report [format "%-36s %-5s %8s %8s %8s %8s" sram corner readers clock_pin readers lead]
foreach sram $srams {
  set readers [read_registers $sram]
  foreach scene {slow fast} {
    set pin_time [dict get $sram_arrival $scene clk [$sram getName]]
    set reader_mean [mean [lmap inst $readers { dict get $arrival $scene clk [$inst getName] }]]
    set lead [expr {$reader_mean - $pin_time}]
    puts $report [format "%-36s %-5s %8d %8.3f %8.3f %8.3f" [$sram getName] $scene [llength $readers] \
      $pin_time $reader_mean $lead]
    if {$scene eq "slow" && $lead < $sram_clock_lead - 0.05} {
      lappend short_leads "[$sram getName] [format %.3f $lead]"
    }
  }
}

# Port registers against the mean of all registers of clk
puts $report ""
puts $report [format "%-8s %-5s %9s %8s %8s %8s %-40s" ports corner registers mean earliest latest farthest]
foreach pattern {pix_* res_*} {
  set members [port_registers $pattern]
  foreach scene {slow fast} {
    set all_mean [mean [dict values [dict get $arrival $scene clk]]]
    set times [lmap inst $members { expr {[dict get $arrival $scene clk [$inst getName]] - $all_mean} }]
    set farthest ""
    set distance -1
    foreach inst $members time $times {
      if {abs($time) > $distance} {
        set distance [expr {abs($time)}]
        set farthest [$inst getName]
      }
    }
    puts $report [format "%-8s %-5s %9d %8.3f %8.3f %8.3f %-40s" $pattern $scene [llength $members] $all_mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $farthest]
  }
}
close $report
if {[llength $short_leads]} {
  utl::error FLW 5 "SRAM clock lead short of $sram_clock_lead ns at the slow corner: [join $short_leads {, }]"
}
