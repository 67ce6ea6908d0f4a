# Power of the release 1.4 configurations at 140 MHz: the patched bench's
# workload over the rows that stream out back to back, from the falling edge
# before the first word of row 0 to the one after the last word of row 5
# (12,288 cycles of 7.14 ns, make GRADE=psi140 power-window)
[power]
workload = "+test=workload +cases=build/eco2/src/tests/cases/"
from_ns = 61882.38
to_ns = 149618.7
