# Checks of the placed imager: constraints of one mode, macros and supplies. Exits 1 on any fault.
source flow/settings.tcl
set sdc $::env(CHECK_SDC)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/3_place.odb

set faults {}

# Constraints that match nothing
# Every query of the constraints goes through a wrapper that notes a pattern
# which finds no object.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ""
  rename ::checked_$query $query
}
foreach query $empty_queries {
  lappend faults "constraint matches nothing: $query"
}

# Unconstrained endpoints
source $rc_script
estimate_parasitics -placement
set unconstrained 0
set endpoints [all_registers -data_pins]
foreach port [all_outputs] { lappend endpoints [sta::get_port_pin $port] }
foreach pin $endpoints {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  if {[get_property $pin slack_max] >= 1e29} {
    if {$unconstrained < 10} { lappend faults "unconstrained endpoint: [get_full_name $pin]" }
    incr unconstrained
  }
}
if {$unconstrained > 10} { lappend faults "[expr {$unconstrained - 10}] more unconstrained endpoints" }

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro not fixed: $name ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro outside the die: $name"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro off the manufacturing grid: $name"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros overlap: $name and [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement} message]} {
  lappend faults "placement is not legal: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend faults "supply pin not on $wanted: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid of $net is not connected: $message"
  }
}

foreach fault $faults { puts "FAULT $fault" }
puts "Flow check of $sdc: [llength $faults] faults, $unconstrained unconstrained endpoints, [llength $macros] macros"
exit [expr {[llength $faults] ? 1 : 0}]
