Run 002: first placement on the designed floorplan
==================================================

``make place`` at commit ``146c6b3``: synthesis (run 001, 1,024 seed
entries), the floorplan of ``flow/floorplan.tcl``, scan swap, a first global
placement, stitching by location, timing-driven placement, repair and
legalization. Timing is at the slow corner with ideal clocks and estimated
wires.

Outline
-------

The outline script takes the synthesized cell area (484,389 um2 at 256
entries when it was first run; 496,189 um2 now) times 1.16 for scan, ties and
repair, adds the SRAMs (1,050,717 um2) and divides by 0.53. At 1,024 entries
that gives a die of 2,509.92 x 1,254.96 um and a core of 2,489.76 x 1,232.28
um at 53.0% planned utilization. Placed utilization is 53.7%, which puts
about 596,800 um2 of cells (scan flops, ties and repair buffers included)
beside the SRAMs.

Results
-------

================================  ===========
figure                            value
================================  ===========
setup WNS, TNS                    +0.969, 0.0
integration loop setup slack      +1.470 ns
slew, capacitance, fanout misses  0, 0, 0
scan chains                       9 (8 in clk, 1 in ring_clk), 4,667 flops
================================  ===========

The worst paths are in the strobe-c fraction divider of
``u_registration`` (two restoring steps in one cycle), then the quotient
correction of the albedo and slope unit.

Utilization by region
---------------------

The review of the first plan found the east region holding nearly 90% of the
logic at about 65% local density (R8). With the interpolators and normal
solve pulled into the channels:

================  ======  =========  ======
region            cells   cell um2   util
================  ======  =========  ======
west column       1,019   17,440     23.5%
south channel     8,961   123,504    26.4%
north channel     11,015  199,555    43.1%
east region       15,129  248,985    30.7%
================  ======  =========  ======

The east region now holds 42% of the cells at 31% local density, and no
region is above 45%. The north channel is the busiest, since the
registration and normal solve gather near the read registers of the upper
tiers. A trial global route on this placement left 399 grid edges over their
adjusted capacity, all with free tracks; the routed run will judge it.

Not run here: clock tree, routing, hold, and any sign-off check that needs a
routed layout.
