Integrating the imager
======================

The imager ``psi`` is one flat hard macro on IHP SG13G2, 2,509.92 um wide
and 1,254.96 um high, with seven 512x64 SRAMs among its logic. It
runs on two asynchronous clocks, ``clk`` at 8.70 ns and ``ring_clk`` at
50 ns, and is fed from TopMetal1 supply straps that the chip top reaches from
TopMetal2. This page is for whoever places it in the chip top. The function
and the ports are in ``plan.rst`` and ``interface.rst``.

Views
-----

``make handoff`` writes the views below from the final layout database into
``build/psi/handoff/`` and checks them.

==============================================  ===========================================
file                                            contents
==============================================  ===========================================
``psi.lef``                                     abstract: outline, pins, supply straps,
                                                obstructions
``psi.gds``                                     layout with the cells and SRAMs merged
``psi.v``                                       netlist without supply connections or
                                                fillers, for timing and simulation
``psi_pg.v``                                    netlist with ``VDD`` and ``VSS`` on every
                                                cell, for LVS
``psi_slow.lib``                                timing model at 1.08 V, 125 C
``psi_typ.lib``                                 timing model at 1.20 V, 25 C
``psi_fast.lib``                                timing model at 1.32 V, -40 C (SRAMs at
                                                -55 C, the kit's fast view)
``psi_slow.spef``, ``psi_typ.spef``,            parasitics for flat timing, max, nominal
``psi_fast.spef``                               and min
``psi.sdc``                                     the functional constraints as the block was
                                                timed, clock tree built
``psi_shift.sdc``                               the scan shift constraints (both clocks at
                                                50 ns, ``scan_en`` and ``scan_mode`` at 1)
``psi.pins``                                    the pins by edge, layer and position
==============================================  ===========================================

Each timing model is written in a separate session with only its corner
loaded. With a second corner in the session the fast model would carry the
slow clock-to-output delay and hide hold misses at the top. The models are
made from a copy of the functional constraints without ``set_driving_cell``
and without derates. A driver on the clock port would enter every arc, and
the top applies its 5% derates to the model's arcs as well, so the block's
delays must come in bare. The models carry the clock insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and
``ring_clk``.

The platform's extraction rules are nominal only. ``psi_typ.spef`` is that
extraction, and the slow and fast files are the same parasitics with the
capacitance unit scaled by 1.12 and 0.88, the spread of the kit's max and min
rule sets, as the block's sign-off scales its extraction. Flat timing at the
top reads ``psi.v`` and the corner's SPEF (``read_spef -path`` with the
instance name).

In ``psi.sdc`` each port delay refers to the clock pin of the register
nearest the mean clock arrival (``-reference_pin``), which is how the budgets
below are meant.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner of the die. Signal pins sit on the die edge and are reached from
outside on their own layer. Pins on the east and west edges are on Metal3 and
Metal5, those on the north and south edges on Metal2 and Metal4. Each pin
carries the antenna gate, diffusion and metal areas of its net inside the
block, so the top's antenna check and repair count the block's share.

==============  ===================================  ====  ===========================================
group           ports                                edge  placement
==============  ===================================  ====  ===========================================
pixel input     ``clk``, ``rst_n``, ``pix_*``        W     300 um band at mid-height (y from 477.48 to
                                                           777.48 um), next to the input registers
result output   ``res_*``                            E     the same band, next to the result FIFO
ring            ``ring_*``                           N     east of the line SRAMs, above the ring node
scan            ``scan_*``                           S     anywhere along the edge
==============  ===================================  ====  ===========================================

The position and layer of each pin are listed in ``doc/pin_order.txt``.
``make handoff`` writes the same list from the database and fails if the two
differ, so a pin never moves without the top hearing of it. A pin that has
to move is moved in the floorplan, and the new list is committed once the
top agrees.

Antennas at the pins
~~~~~~~~~~~~~~~~~~~~

The top's router must count, at each pin, the areas that the abstract gives
for the block's side of the net: ``ANTENNAGATEAREA`` and the partial metal
and cut areas on every input, ``ANTENNADIFFAREA`` on every output. Only one
input, ``scan_mode``, has a diode inside the block (``ANTENNADIFFAREA
2.015``), so every other input is a bare gate as far as the top is
concerned. Five scan inputs already reach a partial ratio of about 195 on
Metal5 inside the block (``scan_en``, ``scan_in[1]``, ``scan_in[3]``,
``scan_in[4]`` and ``scan_in[8]``), against the kit's limit of 200, so the
top must put a diode on each of those nets or reach them through a layer
above Metal5. No other input passes 90. Inside the block the layout passes
the kit's antenna deck, also in its stricter reading (``make
antenna-strict``, run 006).

Port registers
~~~~~~~~~~~~~~

The first or last register of each port's path sits near its pins, so the
top's wire is the only long part of a port path. The positions below were
read from the run 005 database by a one-off timing query, not by a make
target:

===============  =========  ==================  ===================
ports            registers  x (um)              y (um)
===============  =========  ==================  ===================
``pix_*``        40         10 to 550           427 to 869
``res_*``        31         2,412 to 2,483      552 to 752
``ring_in_*``    17         1,380 to 1,744      960 to 1,202
``ring_out_*``   17         1,720 to 1,744      1,191 to 1,236
===============  =========  ==================  ===================

The farthest ``pix_*`` registers lie up to 550 um from the west edge. The
input budget of 3.90 ns leaves them their wire. The ``pix_*`` and ``res_*``
registers sit within 69 ps of the mean clock arrival (``make clock-report``,
run 005); the ring ports, in their 50 ns clock, are not part of that report.

Power
-----

The block's supply pins are its TopMetal1 straps. They run the full height of
the die, 4.0 um wide, with ``VDD`` and ``VSS`` alternating every 37.8 um, so
each net repeats at 75.6 um. The first ``VDD`` strap is centred at
x = 23.68 um and the first ``VSS`` strap at x = 61.48 um, and each net has 33
straps. The top joins them from TopMetal2 by TopVia2, for example with a
macro grid of horizontal TopMetal2 stripes and ``add_pdn_connect`` between
TopMetal2 and TopMetal1.

TopMetal2 belongs to the top. The block draws nothing on it, and the abstract
leaves it open over the whole die. Metal1 to Metal5 and TopMetal1 are
obstructed over the whole die, so nothing of the top may cross the block
below TopMetal2.

The block's grid is Metal1 rails, horizontal Metal5 straps and the vertical
TopMetal1 straps, with Metal5 crossing the SRAMs' Metal4 supply pins.

A cell may see at most 3% of the supply in static drop on each rail, counted
from the pads, so the top's grid and the block's grid share the 3%:

==========================================  =====  =========
share                                       limit  at 1.20 V
==========================================  =====  =========
the block, TopMetal1 straps to the cells    0.5%   6 mV
the top, pads to the TopMetal1 straps       2.5%   30 mV
==========================================  =====  =========

The block's 0.5% rests on a measured 0.068% (0.82 mV) at the workload
(25.8 mW, run 005). That figure assumes TopMetal2 straps every 300 um across
the block, the first 150 um above its lower edge, with TopVia2 on every
crossing with a TopMetal1 strap (132 feed points a net,
``signoff/psi_sources.toml``). The margin covers the feed model and the
static activity. With sparser straps the block's own drop becomes:

=====================  ===========  ============
TopMetal2 strap pitch  feeds a net  block's drop
=====================  ===========  ============
300 um                 132          0.068%
600 um                 66           0.084%
1,200 um (one strap)   33           0.096%
=====================  ===========  ============

Each of these is well inside the block's share. The top's own 2.5% is
counted to those feed points, and its straps must carry the block's
current of about 21 mA at 1.2 V.

Routing layers
--------------

Signals in the block are routed on Metal2 to Metal5. Metal1 carries the cell
pins and the supply rails, and the SRAMs use Metal1 to Metal4 inside their
outlines. TopMetal1 carries only the supply straps.

Fill
----

The block's GDS holds no fill, so the chip top's fill must cover the block's
outline too. The abstract obstructs Metal1 to TopMetal1 for routing only, so
a fill step that works on the merged GDS must not skip the block. Without
fill the block stays below the kit's minimum densities (``make
density-report``, run 006):

==========  =========  ===========
layer       density    kit's range
==========  =========  ===========
Activ       30.8%      35 to 55%
GatPoly     23.0%      at least 15%
Metal1      25.3%      35 to 60%
Metal2      16.2%      35 to 60%
Metal3      18.2%      35 to 60%
Metal4      19.1%      35 to 60%
Metal5      10.2%      35 to 60%
TopMetal1   10.5%      25 to 70%
TopMetal2   0%         25 to 70%
==========  =========  ===========

The layout also passes the kit's antenna deck in its stricter reading, in
which a diode counts only where it sits on the net below the metal in
question (``make antenna-strict``). That covers the block's own nets. The
top's wires to the block's input pins are not in the block's GDS, so their
antenna ratio is for the top to check.

Clocks
------

==============  ===========  ===============================================
clock           period       registers
==============  ===========  ===============================================
``clk``         8.70 ns      every core register and the SRAMs
``ring_clk``    50 ns        the ring node's ring-side registers
==============  ===========  ===============================================

The two clocks are asynchronous. The crossings between them are synchronized
inside the block, so the top may source them from unrelated oscillators and
needs no timing between them.

Each clock has a tree inside the block. Its insertion delay, from the
clock pin to the registers, is what the top must allow for when it balances
the block's clock against its own registers. ``make handoff`` prints the
range from each timing model.

==============  ======================  ======================  ======================
clock           slow                    typical                 fast
==============  ======================  ======================  ======================
``clk``         1.257 to 2.284 ns       0.793 to 1.478 ns       0.526 to 0.994 ns
``ring_clk``    0.801 to 1.437 ns       0.511 to 0.956 ns       0.343 to 0.661 ns
==============  ======================  ======================  ======================

The ranges are the models' shortest and longest clock-tree paths in run 005,
taken over the whole clock-transition axis of their tables, which runs from
0 to 2.5 ns. The low end at the slow corner is the clock pin of line SRAM 5,
which like every SRAM clock pin runs about 0.3 ns ahead of its read
registers on purpose. The high end is the latest register at a clock
transition of 2.5 ns, which slows the first tree stage by about 0.5 ns and
which no top will drive. At a realistic clock transition the registers of
``clk`` span much less (model session, no input driver, no derates):

======  ======================  =====  ===============  ==============================
corner  registers (ns)          skew   SRAM clock pins  model at 0 and at 0.05 ns
======  ======================  =====  ===============  ==============================
slow    1.515, 1.617, 1.794     0.279  1.260 to 1.355   1.260 to 1.794, 1.289 to 1.823
fast    0.628, 0.672, 0.732     0.104  0.528 to 0.557   0.528 to 0.732, 0.547 to 0.752
======  ======================  =====  ===============  ==============================

The register figures are the earliest, the mean and the latest arrival.

The top balances its clock against the mean register arrival, 1.62 ns at
the slow corner and 0.67 ns at the fast one at a clock transition of 0, plus
about 0.03 and 0.02 ns at 0.05 ns. The port budgets count from that mean
too. With the sign-off constraints, whose ``sg13g2_buf_4`` drives the clock
port, the mean is 1.689 ns and 0.697 ns. Neither end of the model's range,
nor their midpoint, is the figure to balance against. The setup, hold and
clock-to-output arcs already hold the block's latency, so the top's timing
needs no insertion figure, only its clock tree builder does.

``make liberty-check`` compares every arc of the slow and fast models with
the routed database's own timing in the same session set-up, and fails
beyond the larger of 10 ps and 1%. In run 006 the largest difference was
4.3 ps (setup of ``ring_in_data[13]``, model above design), over 1,468
arcs. The arcs carry no clock uncertainty and no port budget. ``rst_n`` and
``ring_rst_n`` appear as a recovery check at their synchronizers, with no
hold arc. Inside the block their wire is bounded by ``set_max_delay
-ignore_clock_latency``, which a model cannot hold, so the top must apply
that bound (8.70 ns) to its own wire to each reset pin.

Port timing
-----------

Each port has a budget, the part of the cycle that belongs to the top. It
counts from the clock's mean arrival at the block's registers, not from the
clock pin. An input with 3.90 ns may arrive up to 3.90 ns after that
arrival. An output with 5.65 ns is stable 5.65 ns before the next such edge,
which leaves the top those 5.65 ns for its wire and its register's setup.
Every minimum is 0 ns, so an input must hold until the mean arrival, and an
output changes no earlier than it. The block is timed with its inputs driven
by ``sg13g2_buf_4`` and 20 fF on each output.

================================================  ========  ======  ===============
ports                                             clock     dir     budget outside
================================================  ========  ======  ===============
``pix_valid``, ``pix_first``, ``pix_data``,       clk       in      3.90 ns
``pix_strobe``, ``pix_stamp``
``res_ready``                                     clk       in      5.65 ns
``res_valid``, ``res_height``, ``res_albedo``,    clk       out     5.65 ns
``res_last``
``ring_in_valid``, ``ring_in_data``               ring_clk  in      20.0 ns
``ring_out_valid``, ``ring_out_data``             ring_clk  out     20.0 ns
``scan_en``, ``scan_mode``, ``scan_in[7:0]``      clk       in      3.48 ns
``scan_out[7:0]``                                 clk       out     3.48 ns
``scan_in[8]``                                    ring_clk  in      20.0 ns
``scan_out[8]``                                   ring_clk  out     20.0 ns
================================================  ========  ======  ===============

The scan budgets are 40% of their clock's period. In scan shift both clocks
run at 50 ns and each port gets 20 ns outside.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side, both active low.
Each is asserted asynchronously and released synchronously by a two-flop
synchronizer in its clock domain, so the top may drive them from any source
as long as they do not glitch. Inside the block the wire to each synchronizer
is bounded by 8.70 ns and has no hold check.

Each reset must stay low for at least 4 ``ring_clk`` cycles (200 ns, or
23 ``clk`` cycles) with both clocks running. What each reset clears alone is
in ``interface.rst``.

Scan
----

The block has full scan in nine chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 are in ``clk`` and chain 8 is in
``ring_clk``. ``scan_en`` shifts the chains and opens every clock gate.
``scan_mode`` bypasses the reset synchronizers, so that the reset ports
drive the registers directly. Both must be held at 0 in functional use.

=======  ==============  ===============  ============  ========================================
chain    input           output           clock         flops (run 006)
=======  ==============  ===============  ============  ========================================
0 to 7   ``scan_in[i]``  ``scan_out[i]``  ``clk``       537, 535, 536, 536, 536, 537, 537, 527
8        ``scan_in[8]``  ``scan_out[8]``  ``ring_clk``  386
=======  ==============  ===============  ============  ========================================

No chain inverts, and each shifts with ``scan_en = 1`` and ``scan_mode = 1``
at the shift period of 50 ns on both clocks (``psi_shift.sdc``). A tester
that loads all chains together needs 537 shifts. The scan ports are on the
south edge and carry the same 20 ns budgets in shift as the other ports.

The chains are stitched in layout, so the RTL ties ``scan_out`` low. A top
that simulates the block's RTL sees 0 there, and only the netlist shifts.

Figures that rest on estimates
------------------------------

* Parasitics: the kit's extraction rules are nominal, and the slow and fast
  corners scale them by 1.12 and 0.88 rather than using rule sets of their
  own.
* Power (25.8 mW) and the static drop: the activity comes from the
  ``test=workload`` bench run without cell delays, so glitch power is left
  out, and the drop is static.
* The feed points of the static drop assume the top's TopMetal2 straps of
  the Power section.
* The fast corner pairs the cells at -40 C with the SRAMs at -55 C, the only
  fast view the kit ships for them.
* Hold at the SRAM inputs rests on the SRAM views' hold tables. Their
  direction between -55 C and -40 C is not given by the kit, which is why
  the block keeps at least 0.05 ns at the fast corner.

Checks
------

``make handoff`` fails unless all views are there and:

* the abstract's pins equal the RTL's ports of ``psi`` in name, direction and
  width, the supply pins are on TopMetal1 alone and TopMetal2 is free,
* each timing model has a pin for every port, a setup and a hold arc on each
  synchronous input, a setup arc on each reset, a clock-to-output arc on
  each output, and insertion delays and output delays within the period,
* the pin list written from the database equals ``doc/pin_order.txt``.

``make liberty-check`` holds the models to the routed timing (see Clocks),
and ``make signoff`` runs both, together with the equivalence of the final
netlist with the RTL. The sign-off command plants a fault for the hand-off
and the Liberty checks in a copy of the project on every whole run, so each
is seen to fail (``[[fault]]`` in ``signoff/psi.toml``). The equivalence
check has no planted fault of its own.
