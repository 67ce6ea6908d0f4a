# Layout settings of the 140 MHz grade, where they differ from the 115 MHz grade

# Clock tree
# The SRAM access takes up to 6.99 ns at the slow corner with the late
# derate, and with the read register's setup and the uncertainty the read
# needs about 7.6 ns from the SRAM clock pin.
set sram_clock_lead 0.6
# Few taps come early enough for this lead, and taken in turn an SRAM can
# hold the only one near the next SRAM, so the taps are assigned jointly. A
# late pin shortens the SRAM read, while an early one only shortens the
# write from the registers, which has over 2 ns to spare, so an early
# arrival counts half.
set sram_tap_assignment joint
set sram_tap_early_weight 0.5
