# Layout settings of the 140 MHz grade, where they differ from the 115 MHz grade

# Outline and pins
# The grade goes into the slot of release 1.1, so it takes that die, core
# and pin order as given. Derived from its own cell area the die would grow
# and the pin bands would move.
set fixed_die {0.0 0.0 2509.920 1254.960}
set fixed_core {10.08 11.34 2499.840 1243.620}
set pin_order_file doc/pin_order.txt
# Pin shapes as the pin placer drew them for release 1.1
set pin_shapes {Metal2 {0.2 0.72} Metal3 {0.72 0.2} Metal4 {0.2 0.72} Metal5 {0.72 0.2}}

# Port buffers
# Hold repair leaves the outputs of this grade without a buffer, and the
# result stream needs one at each pin.
set port_buffers {-inputs -outputs}

# Clock tree
# The SRAM access takes up to 6.99 ns at the slow corner with the late
# derate, and with the read register's setup and the uncertainty the read
# needs about 7.6 ns from the SRAM clock pin.
set sram_clock_lead 0.6
