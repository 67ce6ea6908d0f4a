# Hand-off views of the imager: abstract, netlists, parasitics and constraints
source flow/settings.tcl
set handoff $::env(HANDOFF)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# Abstract
# Each layer that the block uses is closed over the whole die, pins aside.
# The block draws nothing on TopMetal2, so the top keeps that layer.
write_abstract_lef -bloat_occupied_layers $handoff/psi.lef

# Netlists
# The filler and decap cells, about 97,000 of them, carry no signal, so only
# the netlist for LVS keeps them.
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $handoff/psi.v
write_verilog -include_pwr_gnd $handoff/psi_pg.v

# Parasitics
# The platform's extraction rules are nominal only. The slow and fast files
# are the nominal extraction with its capacitance scaled to the spread of the
# kit's max and min rule sets, which is how the block is signed off.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set rc_scale {typ 1 slow 1.12 fast 0.88}
foreach corner [dict keys $rc_scale] { file delete $handoff/psi_$corner.spef }
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/psi_typ.spef
  foreach corner {slow fast} {
    set nominal [open $handoff/psi_typ.spef r]
    set scaled [open $handoff/psi_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        puts $scaled "*C_UNIT [expr {$value * [dict get $rc_scale $corner]}] $unit"
        break
      }
      puts $scaled $line
    }
    chan copy $nominal $scaled
    close $nominal
    close $scaled
  }
  read_spef $handoff/psi_slow.spef
} else {
  utl::warn FLW 1 "[$block getName] has no routing: no parasitics written, constraints timed on placement estimates"
  source $rc_script
  estimate_parasitics -placement
}

# Constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
write_sdc $handoff/psi.sdc
report_worst_slack -max
report_worst_slack -min
