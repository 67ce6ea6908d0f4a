Run 003: clock trees, routing, GDS and the first whole sign-off
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``8fb262e``: synthesis, floorplan, placement, clock trees, repair at both
corners, routing, fill, GDS, the whole sign-off command, then the project's
own checks on the final layout. The whole make took 20 minutes 20 seconds on
4 threads (8 for the detailed router); the slowest sign-off check was DRC
with the extra rules (1,111 s). The clean checkout and the working build of
the same commit gave the same final DEF byte for byte.

Verdict::

    SIGNOFF OPEN psi (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The one open check is the mutant bar (25 of 30 against 26), listed in
``signoff/pending``. ``record`` wrote ``runs/signoff.csv`` in this run.

Figures
-------

===============================================  ==============================
figure                                           value
===============================================  ==============================
setup slack, func, slow / typical / fast         +1.489 / +2.036 / +2.295 ns
hold slack, func, slow / typical / fast          +0.172 / +0.103 / +0.031 ns
setup slack, shift, slow                         +7.340 ns
integration loop, setup at slow / hold at fast   +1.52 / +0.33 ns
``res_ready`` to the head register (R1)          +1.53 ns setup, +0.17 ns hold
result outputs, worst setup / hold               +1.99 ns (``res_last``) / +0.13 ns
hold into the SRAMs, slow / fast (R9)            +0.17 / +0.04 ns
clock latency, skew (sign-off, registers)        1.733 ns, 0.301 ns
port-register skew (sign-off)                    0.178 ns
clock slew at typical                            64 ps
global-route overflow                            1 track on 1 edge (see below)
router violations, DRC, LVS, antennas            0, clean, clean, clean
cells placed, logic cells                        37,830, 31,064
cell area, utilization                           620,710 um2, 54.5%
wire length                                      1.95 m
power at the workload                            25.8 mW
static IR drop (sources at modelled TopMetal2)   0.062% (0.74 mV) at the pins; 0.068% at 132 feeds
===============================================  ==============================

The port and loop slacks come from ``make port-slack``
(``build/psi/6_final_ports.txt``); the SRAM and clock figures from ``make
clock-report``. The IR figure with 132 feed points per net was measured with
``signoff run --only power,ir`` on the same layout after the sources were
added to ``signoff/psi_sources.toml``; the recorded run fed the straps over
their whole TopMetal1 shapes.

Clock tree
----------

With the builder's own buffer distance the ``clk`` tree is 1.73 ns deep at
the mean (sign-off's clock latency). Trials with a fixed buffer distance or a
cluster span built deeper trees and were not kept; their logs are not kept
either, so no figure is given for them. The SRAM clock pins are taken off the
tree before it is built and each gets a buffer on an earlier tree net, sized
in two passes to lead its read registers by about 0.3 ns:

=================  =================
SRAM               lead at slow (ns)
=================  =================
previous row       0.285
line 0 to 4        0.293 to 0.376
line 5             0.527
=================  =================

Line SRAM 5's read registers came out later after routing than the
placement estimate, so its lead is larger than planned. It costs nothing at
this slack, but it is the first place to look if the read path tightens.
The ``pix_`` and ``res_`` port registers sit within 54 ps of the mean
arrival at both corners.

Congestion
----------

The first global route overflowed 818 tracks on 247 grid edges
(``build/psi/work/cong.rpt`` of that trial), in the two passages through the
middle SRAM tier (the west column beside it and the 40 um gap between its two
SRAMs). Soft placement blockages in the west column and a wider gap left 30
to 56 tracks over (``cong_exp2`` to ``cong_exp4``) and were not kept. What
was kept applies the 0.65 Metal2 reduction only over the cell rows and gives
the passages the 0.15 of the upper layers. That took the overflow to 1 track
on one edge, against the reduced capacity, with free tracks left on that
edge. The router then finished with no violation. The last track is a patch
of high local density at about (1080, 375) um in the south channel. A later
trial with routability-driven placement left 2 tracks, with setup at global
route +1.224 ns against +1.370 ns and hold at -0.100 ns before repair against
+0.039 ns, so it was not kept either.

Scan
----

The four-state reset check failed on the placed netlist while a chain
ended on an SRAM read-data register without reset, since ``scan_out`` then
stays unknown in functional use. Ending on a reset flop was not enough (one
fed by unreset registers still went unknown), so each chain now ends on the
nearest flop whose whole data cone is reset. The nine chains hold 527 to 537
flops, and the scan shift passes on the final netlist.

First whole run, before the fixes
---------------------------------

The first whole run on the routed layout (``SIGNOFF FAIL``, 19 passed) stopped
in gatesim, equiv, rtl, structure, crossings, power, ir and parasitics with::

    Cannot add cell `\u_integrator_u_previous_row_u_macro_clock' because a
    signal with the same name was already created

The SRAM clock buffers had the names of their nets; they are now
``*_clock_buffer``. electrical failed on 14 inputs that met logic with no
buffer between (``res_ready``, ``ring_in_data[0]`` and others); the clock
tree stage now buffers every input port.

Not run
-------

The stricter antenna deck of ``signoff help closing`` and the kit's density
rules were not run. The sign-off antenna check passes.
