# Worst slack by path class of a routed stage, setup at the slow corner and hold at the fast one,
# with the parasitics that the stage wrote: into STAGE_classes.txt
source flow/settings.tcl
source flow/timing_report.tcl
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
read_corner_parasitics $results/$stage

# SRAM pins
set block [ord::get_db_block]
set sram_outputs {}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} { lappend sram_outputs $pin }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK"} { lappend sram_inputs $pin }
  }
}

# Classes
# Each is a set of paths named by its ends: the ports, the loop, the
# deepest logic of the core (the registration dividers and the albedo sum)
# and the SRAMs.
set classes [list \
  pix_inputs             [list -from [get_ports pix_*]] \
  res_outputs            [list -to [get_ports {res_valid res_height[*] res_albedo[*] res_last}]] \
  res_ready              [list -from [get_ports res_ready]] \
  loop                   [list -to [get_pins $loop_registers/D]] \
  divider_b              [list -to [get_pins u_registration.u_divider_b.*/D]] \
  divider_c              [list -to [get_pins u_registration.u_divider_c.*/D]] \
  albedo_sum             [list -to [get_pins {u_albedo_slope.sum_overflow*/D u_albedo_slope.square_z*/D}]] \
  sram_read              [list -from $sram_outputs] \
  sram_inputs            [list -to $sram_inputs] \
  ring_ports             [list -through [get_ports ring_*]] \
  all                    {}]

# The first line names the script and its precision, and the comparison of
# an ECO against its release requires it in both files.
set report [open $results/${stage}_classes.txt w]
puts $report "# scripts/path_classes.tcl: worst slack by path class in ns, 3 decimals"
puts $report [format "%-24s %10s %10s" class setup_ns hold_ns]
foreach {name selection} $classes {
  set figures {}
  foreach {delay scene} {max slow min fast} {
    set slack [worst_path_slack {*}$selection -path_delay $delay -scenes $scene -digits 3]
    if {$slack ne "none"} { set slack [format %.3f $slack] }
    lappend figures $slack
  }
  puts $report [format "%-24s %10s %10s" $name {*}$figures]
}
close $report
