# Equivalence of the ring node of release 1.4 (gold/) with a mutant of it
# (gate/), register by register: every register keeps its name, so each
# next-state function is proved with the registers as free cut points, and
# what cannot be proved so is tried by induction over all of them.
# Run from a folder that holds gold/rtl/, gate/rtl/ and cells.v.
read_verilog cells.v
read_slang gold/rtl/psi_ring_node.sv gold/rtl/psi_sync.sv gold/rtl/psi_clock_gate.sv gold/rtl/psi_revision_bit.sv --top psi_ring_node
hierarchy -top psi_ring_node
proc
flatten
opt_clean
rename psi_ring_node gold
design -stash gold

read_verilog cells.v
read_slang gate/rtl/psi_ring_node.sv gate/rtl/psi_sync.sv gate/rtl/psi_clock_gate.sv gate/rtl/psi_revision_bit.sv --top psi_ring_node
hierarchy -top psi_ring_node
proc
flatten
opt_clean
rename psi_ring_node gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 1
equiv_induct
equiv_status -assert
