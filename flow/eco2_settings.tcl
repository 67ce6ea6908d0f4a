# Layout settings of the release 1.4 ECO

# Layers
# The connections are routed on Metal2 and Metal3, so that Via3 and every
# layer above it stay as in release 1.3. The pruning pass may see the whole
# stack, since it only takes wire away.
set eco2_bottom_layer Metal2
set eco2_top_layer Metal3
set eco2_prune_top_layer Metal5
set eco2_frozen_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Metal fill of the filled start
# Fill is taken out on the routing layers and Metal1 around each new
# connection, and put back there once it is routed.
set eco2_fill_layers {Metal1 Metal2 Metal3}
set eco2_fill_margin 12.0
set eco2_fill_rules $::env(ECO2_FILL_RULES)

# Hold
# At both corners of both modes; the release keeps at least 0.05 ns at the
# fast corner (specification, Corners).
set eco2_hold_floor 0.05
