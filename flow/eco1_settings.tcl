# Layout settings of the release 1.3 ECO

# Start and result
set eco_start 6_final
set eco_stage 8_eco1
set eco_prefix eco1

# Spare groups, at the same sites in both grades
set spare_sites eco/spare_sites.txt
set spare_pattern spare_*

# New cells are placed from the mean place of their neighbours, then
# legalized with every start cell locked. A new cell that lands further away
# than this stops the stage.
set eco_max_displacement 100.0

# Fanout limit of the Liberty, which the new cones keep by buffers of this kind
set eco_max_fanout 8
set eco_fanout_buffer sg13g2_buf_1

# Hold
# Repaired on the extracted routes at both corners of both modes, in up to
# this many rounds. The release keeps at least 0.05 ns at the fast corner
# (specification, Corners), and so does the ECO. With the release's own
# 0.06 ns the repair would reopen shift paths that the release left at
# 0.055 ns, far from the patch.
set eco_hold_rounds 2
set eco1_hold_margin 0.05
