# Picture of the routed imager from its DEF, small enough for a README
source flow/settings.tcl
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $results/$stage.def

# Offscreen, the view gets its size only at the first save, which writes
# nothing. Fitting the design to the view has to wait until then.
set warm_up [file normalize $results/${stage}_warm_up.png]
save_image $warm_up
file delete $warm_up
gui::fit
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 800 [file normalize $results/$stage.png]
