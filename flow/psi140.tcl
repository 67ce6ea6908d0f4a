# Layout settings of the 140 MHz grade, where they differ from the 115 MHz grade

# Clock tree
# The SRAM access takes up to 6.99 ns at the slow corner with the late
# derate, and with the read register's setup and the uncertainty the read
# needs about 7.6 ns from the SRAM clock pin.
set sram_clock_lead 0.6
