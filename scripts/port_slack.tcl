# Slack of every result-stream port and of the integration loop on the final
# layout, setup at the slow corner and hold at the fast one, with the
# extracted parasitics that the final stage wrote
source flow/settings.tcl
source flow/timing_report.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
read_corner_parasitics $results/6_final

set report [open $results/6_final_ports.txt w]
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
}
set loop_pins [get_pins $loop_registers/D]
puts $report [format "%-16s %-4s %10s %10s" "loop" "" \
  [worst_path_slack -to $loop_pins -path_delay max -scenes slow] \
  [worst_path_slack -to $loop_pins -path_delay min -scenes fast]]
close $report
