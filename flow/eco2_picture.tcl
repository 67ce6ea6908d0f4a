# Picture of a release 1.4 layout around its new connections: the nets that
# the ECO routed and the spare and revision cells that it used
source flow/settings.tcl
set stage $::env(FINAL_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $results/$stage.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set warm_up [file normalize $results/${stage}_eco_warm_up.png]
save_image $warm_up
file delete $warm_up
gui::fit

# Area of the spare and revision cells that the ECO used, with a margin
set file [open $results/${stage}_rerouted.txt]
set names [lmap name [split [string trim [read $file]] "\n"] { string map [list \[ \\\[ \] \\\]] $name }]
close $file
set x_min ""
foreach name $names {
  set net [$block findNet $name]
  foreach term [$net getITerms] {
    if {![regexp {^(spare|revision)_} [[$term getInst] getName]]} continue
    set box [[$term getInst] getBBox]
    if {$x_min eq ""} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set margin [expr {40 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {
  expr {$value / double($dbu)}
}]

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# Routed nets in the first highlight group, used cells in the second
foreach name $names { select -type Net -name $name -highlight 0 }
foreach name $names {
  foreach term [[$block findNet $name] getITerms] {
    set inst [$term getInst]
    if {[string match spare_* [$inst getName]] || [string match revision_* [$inst getName]]} {
      select -type Inst -name [$inst getName] -highlight 1
    }
  }
}
gui::clear_selections
save_image -area $area -width 1200 [file normalize $results/${stage}_eco.png]
