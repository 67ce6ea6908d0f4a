# Layout settings of the release 1.4 ECO

# Layers
# New wire goes on Metal2 and Metal3 alone. The prune pass may see the whole
# stack, since it only takes wire away, and the stage stops on any change of
# the frozen layers.
set eco2_bottom_layer Metal2
set eco2_top_layer Metal3
set eco2_prune_top_layer Metal5
set eco2_frozen_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Metal fill of the filled start
# Fill is taken out on the connect pass's layers around each new
# connection, and put back there once it is routed. The new wire adds no
# Metal1 outside the cells' pins, so the Metal1 fill stays.
set eco2_fill_layers {Metal2 Metal3}
set eco2_fill_margin 12.0
set eco2_fill_rules $::env(ECO2_FILL_RULES)

# Hold
# At both corners of both modes; the release keeps at least 0.05 ns at the
# fast corner (specification, Corners).
set eco2_hold_floor 0.05
