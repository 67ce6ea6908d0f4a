# Power of the release 1.4 configurations at 115 MHz: the patched bench's
# workload over the rows that stream out back to back, from the falling edge
# before the first word of row 0 to the one after the last word of row 5
# (12,288 cycles of 8.7 ns, make power-window)
[power]
workload = "+test=workload +cases=build/eco2/src/tests/cases/"
from_ns = 74706.9
to_ns = 181612.5
