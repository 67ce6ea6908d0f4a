# Timing of the final imager in the mode of REPORT_SDC, named REPORT_MODE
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
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $rc_script
read_corner_parasitics $results/$stage
timing_report $results/${stage}_$::env(REPORT_MODE)
