# Power at 140 MHz with every unit active: the bench's workload over rows 1
# to 5, which stream out back to back and each read the previous row (row 0
# has none to read), from the falling edge before the first word of row 1 to
# the one after the last word of row 5 (10,240 cycles of 7.14 ns, make
# GRADE=psi140 power-window)
[power]
workload = "+test=workload"
from_ns = 76505.1
to_ns = 149618.7
