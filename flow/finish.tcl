# Final views of the routed imager: database, DEF, netlist, parasitics and timing
source flow/settings.tcl
source flow/timing_report.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/5_2_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script

# Views
# They are written ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

# Parasitics and timing
write_corner_parasitics $results/6_final
read_corner_parasitics $results/6_final
timing_report $results/6_final_func
report_design_area
