# Timing of the final imager in the mode of REPORT_SDC, named REPORT_MODE
source flow/settings.tcl
source flow/timing_report.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $rc_script
read_corner_parasitics $results/6_final
timing_report $results/6_final_$::env(REPORT_MODE)
