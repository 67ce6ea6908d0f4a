# Slack of every result-stream port and of the integration loop on the final
# layout, setup at the slow corner and hold at the fast one, with the
# extracted parasitics that the final stage wrote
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

# Every port and the loop must have a timed path with positive slack
set misses {}
proc note_slack {name slack} {
  global misses
  if {$slack eq "none" || $slack < 0} { lappend misses "$name $slack" }
}

set report [open $results/${stage}_ports.txt w]
puts $report [format "%-16s %-4s %10s %10s" port dir setup_ns hold_ns]
set ports {}
foreach port [get_ports {res_*}] { lappend ports [list [get_full_name $port] $port] }
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry name port
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set setup [worst_path_slack -from $port -path_delay max -scenes slow]
    set hold [worst_path_slack -from $port -path_delay min -scenes fast]
  } else {
    set setup [worst_path_slack -to $port -path_delay max -scenes slow]
    set hold [worst_path_slack -to $port -path_delay min -scenes fast]
  }
  puts $report [format "%-16s %-4s %10s %10s" $name [string range $direction 0 2] $setup $hold]
  note_slack "$name setup" $setup
  note_slack "$name hold" $hold
}
set loop_pins [get_pins $loop_registers/D]
set loop_setup [worst_path_slack -to $loop_pins -path_delay max -scenes slow]
set loop_hold [worst_path_slack -to $loop_pins -path_delay min -scenes fast]
puts $report [format "%-16s %-4s %10s %10s" "loop" "" $loop_setup $loop_hold]
note_slack "loop setup" $loop_setup
note_slack "loop hold" $loop_hold
close $report
if {[llength $misses] > 0} {
  utl::error FLW 3 "[llength $misses] port or loop slacks are negative or untimed: [join $misses {, }]"
}
