# Synthesis of the imager with gatesyn, at the slow corner and the full clock
set out $::env(RESULTS)
file mkdir $out

# Libraries and layout views
# The standard cells come first, since the first library sets the time unit.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
read_lef $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)
set_thread_count $::env(THREADS)

# Cells left to layout: scan flops come in by the scan swap and delay cells by
# hold repair. The plain clock gate has no test enable.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Register policy
# Registers keep their names, polarity and count, so that the RTL check of
# sign-off and the equivalence checker can follow them by name. This is set
# from the first run on, because it costs some area and the outline is sized
# from the area measured here.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates for the enables that the RTL left as multiplexers
# The kit marks the gate dont_use, but it is the only one with a test enable.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

# A second run keeps the units apart, for the count by unit alone
set units_only [expr {[lindex $argv 0] eq "units"}]
if {$units_only} {
  set_keep_hierarchy -all
}

# Design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
set clk_period $::env(CLK_PERIOD)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Revision ties
# Both tie cells of every revision bit stay, the one that drives nothing
# too, so that a metal change can swap them. Without dont_touch gatesyn
# removes the cell that has no load. Kept modules name them by path.
set revision_ties [expr {$units_only ? "u_ring_node/g_revision*/u_*" : "u_ring_node.g_revision*.u_bit.u_*"}]
set_dont_touch [get_cells $revision_ties]

# Cells by unit, with buffers and ties counted apart from the logic. Only kept
# modules put their path in front of a cell's name, so a flat netlist is
# counted as a whole.
proc count_cells {path by_unit} {
  array set count {}
  array set area {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {$by_unit && [string match u_*/* $name] ? [lindex [split $name /] 0] : "psi"}]
    set kind logic
    if {[get_property $cell is_buffer]} { set kind buffers }
    if {[string match sg13g2_tie* [get_property $cell ref_name]]} { set kind ties }
    if {[get_property $cell is_macro]} { set kind macros }
    foreach other {logic buffers ties macros} { incr count($unit,$other) 0 }
    incr count($unit,$kind)
    set area($unit) [expr {([info exists area($unit)] ? $area($unit) : 0.0) + [get_property $cell area]}]
  }
  set report [open $path w]
  puts $report [format "%-16s %8s %8s %6s %6s %12s" unit logic buffers ties macros area_um2]
  foreach unit [lsort [array names area]] {
    puts $report [format "%-16s %8d %8d %6d %6d %12.1f" $unit $count($unit,logic) $count($unit,buffers) \
      $count($unit,ties) $count($unit,macros) $area($unit)]
  }
  close $report
}

if {$units_only} {
  synthesize
  report_cell_usage > $out/1_synth_units_cells.txt
  count_cells $out/1_synth_units.txt 1
  exit 0
}

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/1_synth.v

# Reports
report_results > $out/1_synth_results.txt
report_estimate > $out/1_synth_estimate.txt
report_checks -path_count 20 > $out/1_synth_timing.txt
report_cell_usage > $out/1_synth_cells.txt
report_design_area > $out/1_synth_area.txt
count_cells $out/1_synth_counts.txt 0
