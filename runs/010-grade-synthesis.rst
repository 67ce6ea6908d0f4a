Run 010: first synthesis of the 140 MHz grade
=============================================

The frozen RTL (``e2541a6``, ``SEED_ENTRIES = 1024``) synthesized against
``constraints/psi140_func.sdc`` at 7.14 ns, with the same script and
register policy as the 115 MHz grade (``make GRADE=psi140 synth``, commit
``19f7918``).

==========================  ============  ============
figure                      8.70 ns (001) 7.14 ns
==========================  ============  ============
cells                       32,219        32,470
logic cells                 31,064        31,485
buffers                     1,146         976
registers                   4,667         4,667
cell area without SRAMs     496,047 um2   498,126 um2
worst slack, fan-out model  -1.56 ns      -1.22 ns
layout estimate             met           0.10 ns short
==========================  ============  ============

The tighter clock costs 0.42% of cell area and 251 cells. At the
498,269 um2 that the floorplan measures after its tie cells, the 1.x
formula (``scripts/outline.tcl``) would still give the 1.1 die, but that
die only holds for 491,740 to 500,288 um2, so 0.4% more would move it and
the pin bands. The grade therefore takes the outline of release 1.1 as
given (design review G1) and does not depend on where its area lands.
The sign-off's size check counts 32,463 cells, the seven SRAMs aside.

The fan-out model times before any repair and with ideal clocks, and at
8.70 ns its -1.56 ns turned into +0.97 ns at placement (run 002). Its
layout estimate at 7.14 ns missed by 0.10 ns, on the path from the
``res_valid`` register to its pin, which an output buffer and the layout's
port delays decide. A trial at high effort (``synthesize -effort high``)
kept the same netlist, as it rated 0.1% worse, so the grade uses the
default effort.

The loop's worst path in the fan-out model is 7.87 ns of mostly size-1
gates behind an inverter of fan-out 16 (``u_integrator.height[3]``), which
repair sizes after placement.
