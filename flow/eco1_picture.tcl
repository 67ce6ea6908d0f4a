# Picture of a release 1.3 layout with the spare groups, the revision tie
# cells and the ECO's new cells highlighted
source flow/settings.tcl
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "8_eco1"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $results/$stage.def

set warm_up [file normalize $results/${stage}_eco_warm_up.png]
save_image $warm_up
file delete $warm_up
gui::fit
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

# Spares in the first highlight group, revision cells in the second, new cells in the third
select -type Inst -name spare_* -highlight 0
select -type Inst -name revision_* -highlight 1
select -type Inst -name eco1_* -highlight 2
gui::clear_selections
save_image -area $area -width 1200 [file normalize $results/${stage}_eco.png]
