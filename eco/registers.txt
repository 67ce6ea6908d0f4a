# Registers whose next state the release 1.3 patch changes. New registers
# (in the patched netlist and not in the release) are found by name.

# Ring node read register, all 16 bits, so that each reads its revision tie
u_ring_node.ring_out_data[*]$*

# First-row flag of the row descriptors
u_linebuf.g_entry[*].first$*
