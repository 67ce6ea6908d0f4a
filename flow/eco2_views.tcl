# Release 1.4: the layout of the spliced DEF, its netlist, parasitics,
# timing in both modes, antennas and the router's own DRC check
source flow/settings.tcl
source flow/eco2_settings.tcl
source flow/timing_report.tcl

set stage $::env(ECO2_STAGE)
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_def $results/$stage.def
set ::clock_tree_built 1

read_sdc -mode func $sdc_func
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
source $rc_script
set report [open $results/$stage.txt w]

# Views
write_db $results/$stage.odb
write_verilog -remove_cells [concat $fill_cells sg13g2_decap_4] $results/$stage.v

# Wiring
drt::check_drc -output_file $results/${stage}_drc.rpt
set file [open $results/${stage}_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
puts $report "router_drc $drc_count"
set antenna_nets [check_antennas -report_file $results/${stage}_antennas.txt]
if {![string is integer -strict $antenna_nets]} { utl::error FLW 410 "ECO: the antenna check gave no count" }
puts $report "antenna_nets $antenna_nets"

# Timing on the extracted routes, both modes at both corners
write_corner_parasitics $results/$stage
read_corner_parasitics $results/$stage
foreach scene {slow fast} { read_spef -corner ${scene}_shift $results/${stage}_$scene.spef }
set worst_hold 1e9
foreach scene {slow fast slow_shift fast_shift} {
  set setup [sta::worst_slack -max -scene $scene]
  set hold [sta::worst_slack -min -scene $scene]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $report "setup_${scene}_ns [format %.3f $setup]"
  puts $report "hold_${scene}_ns [format %.3f $hold]"
}
close $report
timing_report $results/${stage}_func
if {$drc_count} { utl::error FLW 411 "ECO: $drc_count router DRC violations in $stage" }
if {$antenna_nets} { utl::error FLW 412 "ECO: $antenna_nets nets break the antenna rule in $stage" }
if {$worst_hold < $eco2_hold_floor} { utl::error FLW 413 "ECO: hold slack [format %.3f $worst_hold] ns in $stage, under $eco2_hold_floor" }
