# Timing figures of a stage at both corners, into PREFIX_timing.txt and PREFIX_paths.txt

# Parasitics of the routed layout, one file a corner. The extraction rules
# are nominal, so the capacitance is scaled by rc_spread at each corner, as
# sign-off does.
proc write_corner_parasitics {prefix} {
  global rcx_rules rc_spread
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $prefix.spef
  set file [open $prefix.spef]
  set text [read $file]
  close $file
  file delete $prefix.spef
  dict for {scene scale} $rc_spread {
    set file [open ${prefix}_$scene.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
}

proc read_corner_parasitics {prefix} {
  global rc_spread
  foreach scene [dict keys $rc_spread] {
    read_spef -corner $scene ${prefix}_$scene.spef
  }
}

proc worst_path_slack {args} {
  with_output_to_variable text [list report_checks {*}$args -format slack_only]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

proc timing_report {prefix} {
  global loop_registers sram_master
  set block [ord::get_db_block]
  set report [open ${prefix}_timing.txt w]
  foreach scene {slow fast} {
    puts $report "setup_wns_${scene}_ns [format %.3f [sta::worst_slack -max -scene $scene]]"
    puts $report "setup_tns_${scene}_ns [format %.3f [sta::total_negative_slack -max -scene $scene]]"
    puts $report "hold_wns_${scene}_ns [format %.3f [sta::worst_slack -min -scene $scene]]"
    puts $report "hold_tns_${scene}_ns [format %.3f [sta::total_negative_slack -min -scene $scene]]"
  }

  # Integration loop and the result handshake
  set loop_pins [get_pins -quiet $loop_registers/D]
  puts $report "loop_registers [llength $loop_pins]"
  puts $report "loop_slack_ns [worst_path_slack -to $loop_pins -path_delay max -scenes slow]"
  # res_ready reaches the head register through its clock gate's enable
  puts $report "res_ready_slack_ns [worst_path_slack -from [get_ports res_ready] -path_delay max -scenes slow]"

  # Hold into the SRAMs
  set sram_inputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
        lappend sram_inputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  foreach scene {slow fast} {
    puts $report "sram_input_hold_${scene}_ns [worst_path_slack -to $sram_inputs -path_delay min -scenes $scene]"
  }

  # Buffer tree of scan_en
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$inst getMaster] isCore] && [llength [lsearch -all [lmap pin [$inst getITerms] { $pin isInputSignal }] 1]] == 1} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
            incr buffers
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts $report "scan_en_buffers $buffers"
  puts $report "scan_en_largest_fanout $widest"

  puts $report "slew_violations [sta::max_slew_violation_count]"
  puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
  puts $report "fanout_violations [sta::max_fanout_violation_count]"

  # Area
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $report "cells $cells"
  puts $report "cell_area_um2 [format %.0f $cell_area]"
  close $report

  set paths ${prefix}_paths.txt
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} > $paths
  report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack >> $paths
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack >> $paths
  report_checks -path_delay max -scenes slow -to $loop_pins >> $paths
  report_checks -path_delay max -scenes slow -from [get_ports res_ready] -group_path_count 3 >> $paths
  report_checks -path_delay min -scenes slow -to $sram_inputs >> $paths
  report_checks -path_delay min -scenes fast -to $sram_inputs >> $paths
}
