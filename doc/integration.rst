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

``make FINAL_STAGE=7_fill handoff`` writes the views below from the filled
layout database into ``build/psi/handoff_7_fill/`` and checks them, and
``make GRADE=psi140 FINAL_STAGE=7_fill handoff`` does the same for the
140 MHz grade. Those of the routed layout, without fill, come from ``make
handoff``. From release 1.5 these are the views of the release; the
sections on releases 1.3 and 1.4 below tell what those ECO releases changed
and are built at commit ``d213be3``.

==============================================  ===========================================
file                                            contents
==============================================  ===========================================
``psi.lef``                                     abstract: outline, pins, supply straps,
                                                obstructions
``psi.gds``                                     layout with the cells, SRAMs and fill merged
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
for the block's side of the net: ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and
the partial metal and cut areas on every input, ``ANTENNADIFFAREA`` on every
output. The block's own wiring takes part of the kit's cumulative ratio of
200 (Ant.b), counted as the abstract counts it: the partial metal area of
every layer over the gate area, summed over the layers. Release 1.1 leaves
the top at least half of that ratio at every input. Each input whose wiring
took more than 100 got a diode (``sg13g2_antennanp``, 2.015 um2), which
raises the kit's limit on that net to 20,000 (Ant.e):

================  ==============  ===============  ==========================
input             ratio in 1.0    ratio in 1.1     margin left to the top
================  ==============  ===============  ==========================
``scan_en``       196.6           233.4, diode     19,767
``scan_in[1]``    319.3           773.6, diode     19,226
``scan_in[2]``    496.5           178.1, diode     19,822
``scan_in[3]``    414.6           686.2, diode     19,314
``scan_in[4]``    319.6           534.1, diode     19,466
``scan_in[8]``    299.6           546.7, diode     19,453
``scan_mode``     354.5, diode    354.5, diode     19,646
================  ==============  ===============  ==========================

The ratios of the six rerouted nets grew, because each now reaches its diode
as well, but every one is far inside the diode's limit. These pins lie on the
south edge under line SRAMs 4 and 5, so the nearest free row is the first one
past the SRAMs' halo, about 223 um from the pin. Each diode sits there beside
the net's input buffer. Every other input keeps its 1.0 wiring and takes at
most 68.6 (``ring_rst_n``), which leaves the top at least 131 of the 200. The
ratio and margin of every input are in ``doc/antenna_margins.txt``, written by
``scripts/antenna_margins.py`` from the abstract of release 1.1, and ``make
antenna-margins`` fails on any input without a diode above 100. Inside the
block the layout passes the kit's antenna deck, also in its stricter reading
(``make antenna-strict``).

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
input budget of 3.90 ns leaves them their wire. The ECO of release 1.1
moved none of them. The ``pix_*`` and ``res_*`` registers sit within 58 ps
of the mean clock arrival in release 1.1 (``make FINAL_STAGE=7_fill
clock-report``) and within 69 ps in release 1.0 (run 005); the ring ports, in their 50 ns clock, are not part of that report.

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

Supply power
~~~~~~~~~~~~

Size the block's supply for the power with every unit active: lines arrive
back to back at the clock and a result word leaves on every cycle, which is
the worst case in operation. For release 1.5, filled:

===============================================  ==========  ==========
figure                                           115 MHz     140 MHz
===============================================  ==========  ==========
supply figure, rows streaming                    48.4 mW     58.9 mW
supply current at 1.20 V                         40.3 mA     49.1 mA
static drop at the supply figure, block's share  0.129%      0.091%
the sign-off's own figure over the same window   37.0 mW     44.9 mW
===============================================  ==========  ==========

The figures are at the typical corner (1.20 V, 25 C, cells and SRAMs). The
activity comes from the bench's ``test=workload`` run on the final netlist
without cell delays, so glitch power is not counted. The window is rows 1
to 5 of that run, 10,240 cycles in which every row also reads the previous
one. The supply figure is the sign-off's power over that window with the
SRAMs' share counted from their accesses: the sign-off prices an SRAM's
clock edge as if its three enables were independent and gives the SRAMs a
third of their accesses (``signoff/pending``, ``sram_access_power``). The
average over the whole workload run, which starts from empty with four
lines that give no row, must not be used for the supply. Runs 021, 022
and 023 (``runs/021-steady-power.rst``, ``runs/022-release-1.5.rst``,
``runs/023-sram-taps.rst``) hold the derivation.

The supply figure at 115 MHz divides as follows (140 MHz in brackets):

=========================================  =================
part                                       mW
=========================================  =================
SRAMs, 15,329 reads and 5,114 writes       17.4 (21.2)
flops, clock pins included                 15.1 (18.3)
logic                                      8.2 (9.9)
clock buffers                              5.8 (7.2)
hold and repair buffers                    1.5 (1.8)
clock gates                                0.3 (0.4)
decap, fill and tie cells (leakage)        0.05 (0.05)
=========================================  =================

Of the sign-off's own figure, 26.0 mW (31.7) is internal power, 10.9 mW
(13.2) switching and 0.06 mW leakage. The supply figure replaces its SRAM
share of 5.9 mW (7.2) by the counted 17.4 mW (21.2).

The block's 0.5% rests on the drop at the supply figure, 0.129% (1.55 mV)
at 115 MHz and 0.091% (1.10 mV) at 140 MHz. That figure assumes
TopMetal2 straps every 300 um across the block, the first 150 um above its
lower edge, with TopVia2 on every crossing with a TopMetal1 strap (132 feed
points a net, ``signoff/psi_sources.toml``). The margin covers the feed
model and the static activity. With sparser straps the drop of release
1.0's layout at its whole-run average of 25.8 mW (run 005) became:

=====================  ===========  ============
TopMetal2 strap pitch  feeds a net  block's drop
=====================  ===========  ============
300 um                 132          0.068%
600 um                 66           0.084%
1,200 um (one strap)   33           0.096%
=====================  ===========  ============

These were not run again for release 1.5. Scaled by the supply current and
by the drop of release 1.5 against release 1.4 at the same straps (0.129%
against 0.077% at 115 MHz), one strap at 1,200 um would give about 0.3%,
inside the block's share. The top's own 2.5% is counted to those feed
points, and its straps must carry the block's supply current, 40.3 mA at
115 MHz and 49.1 mA at 140 MHz.

Routing layers
--------------

Signals in the block are routed on Metal2 to Metal5. Metal1 carries the cell
pins and the supply rails, and the SRAMs use Metal1 to Metal4 inside their
outlines. TopMetal1 carries only the supply straps.

Fill
----

Release 1.1 arrives filled. The chip top's fill must keep out of the
block's outline on every layer but TopMetal2, the front-end layers included,
and the top's own TopMetal2 straps and fill are what bring that layer to the
kit's density. The abstract obstructs Metal1 to TopMetal1 over the whole
die. With the block filled the kit's density deck passes inside the outline
on every layer but TopMetal2, which the block leaves empty (``make
density-report``, run 009):

==========  ===========  ===========  ============
layer       1.0          1.1          kit's range
==========  ===========  ===========  ============
Activ       30.8%        38.0%        35 to 55%
GatPoly     23.0%        22.8%        at least 15%
Metal1      25.3%        41.9%        35 to 60%
Metal2      16.2%        38.5%        35 to 60%
Metal3      18.2%        39.8%        35 to 60%
Metal4      19.1%        45.6%        35 to 60%
Metal5      10.2%        49.6%        35 to 60%
TopMetal1   10.5%        40.2%        25 to 70%
TopMetal2   0%           0%           25 to 70%
==========  ===========  ===========  ============

The local windows of 800 um pass on every layer too. The fill is made of
three parts:

* Metal fill on Metal1 to Metal5 and TopMetal1, in the layout database and
  the GDS (datatype 22). Squares of 5 um and smaller keep 1.0 um from every
  other shape on Metal2 to Metal5, rectangles on Metal1 keep 0.6 um, and
  TopMetal1 fill keeps 4.9 um. Fill stays inside the core, so the ring
  between the core and the die edge, where the pins are, holds none. The
  SRAMs get none on Metal1 to Metal4, the layers that their datasheet says
  they use, and are filled on Metal5 and TopMetal1 above.
* Decap cells (``sg13g2_decap_4``) in place of 64,914 ``sg13g2_fill_8``
  filler cells, two for each, wherever both neighbours are filler cells.
  They add Activ and Metal1, and decouple the supply. Next to a
  logic cell a decap's Metal1 can break the kit's Metal1 spacing, so none
  stands there.
* Activ fill (datatype 22) in the GDS alone, in tiles of 4.6 and 2 um
  outside every cell, mostly in the SRAMs' halos and in the ring outside
  the core. It keeps the kit's spacing to NWell, Activ, GatPoly and Cont.

GatPoly meets its minimum without fill. The block's timing views include
the metal fill: the layout's extraction, which writes the SPEFs and from
which the Liberty models are made, counts each fill shape as capacitance to
ground. The fill lowered the worst setup slack at the slow corner by
0.03 ns and the worst hold slack at the fast corner by 0.003 ns, and no
result-stream port lost more than 0.02 ns (run 009).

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
``clk``         1.315 to 2.353 ns       0.831 to 1.520 ns       0.550 to 1.019 ns
``ring_clk``    0.809 to 1.447 ns       0.516 to 0.961 ns       0.346 to 0.664 ns
==============  ======================  ======================  ======================

The ranges are the shortest and longest clock-tree paths of the release 1.1
models, taken over the whole clock-transition axis of their tables, which
runs from 0 to 2.5 ns. The fill made the tree about 0.06 ns slower at the
slow corner than in release 1.0 (1.257 to 2.284 ns for ``clk``). The low end
at the slow corner is the clock pin of line SRAM 5, which like every SRAM
clock pin runs about 0.3 ns ahead of its read registers on purpose. The high
end is the latest register at a clock transition of 2.5 ns, which slows the
first tree stage by about 0.5 ns and which no top will drive. At a clock
transition of 0 the registers of ``clk`` span much less (the model's
constraints, without an input driver or derates, one corner at a time):

======  ======================  =====  ===============
corner  registers (ns)          skew   SRAM clock pins
======  ======================  =====  ===============
slow    1.587, 1.678, 1.862     0.275  1.323 to 1.419
fast    0.653, 0.694, 0.756     0.103  0.553 to 0.581
======  ======================  =====  ===============

The register figures are the earliest, the mean and the latest arrival,
from ``scripts/clock_report.tcl`` run on the filled database with the
model's constraints. The same run on the 1.0 database gives the 1.0 figures
(1.515, 1.617 and 1.794 ns at the slow corner).

The top balances its clock against the mean register arrival, 1.68 ns at
the slow corner and 0.69 ns at the fast one at a clock transition of 0. In
release 1.0 a transition of 0.05 ns added about 0.03 and 0.02 ns. The port
budgets count from that mean too. With the sign-off constraints, whose
``sg13g2_buf_4`` drives the clock port, the mean is 1.751 ns and 0.719 ns
(``make FINAL_STAGE=7_fill clock-report``). Neither end of the model's
range, nor their midpoint, is the figure to balance against. The setup,
hold and clock-to-output arcs already hold the block's latency, so the top's
timing needs no insertion figure, only its clock tree builder does.

``make liberty-check`` compares every arc of the slow and fast models with
the routed database's own timing in the same session set-up, and fails
beyond the larger of 10 ps and 1%. On release 1.1 the largest difference
was 3.8 ps (setup of ``ring_in_data[13]``, model above design), over 1,468
arcs, and 4.3 ps on release 1.0 (run 006). The arcs carry no clock uncertainty and no port budget. ``rst_n`` and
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

The 140 MHz grade
-----------------

Release 1.2 is a second macro of the same design for the same slot, with
``clk`` at 7.14 ns (140 MHz). Its views come from ``make GRADE=psi140
FINAL_STAGE=7_fill handoff`` into ``build/psi140/handoff_7_fill/``, with
the same file names as those of release 1.1, and ``make GRADE=psi140
handoff`` writes those of its routed layout without fill into
``build/psi140/handoff/``. The top places one grade or the other.

What is identical to release 1.1:

* the outline (2,509.92 x 1,254.96 um) and every pin with its layer, shape
  and position (``doc/pin_order.txt``), which the sign-off's ``[frozen]``
  check compares with the 1.1 layout,
* the supply straps on TopMetal1 (the supply pins of the two filled DEFs
  are the same, run 013),
* the ports, their function, the resets, the nine scan chains (537, 535,
  536, 537, 535, 537, 537, 527 and 386 flops, so 537 shifts; chains 3 and
  4 differ from release 1.1 by one flop each), and the ring clock at 50 ns,
* the routing layers, the obstructions, the fill and TopMetal2 left to the
  top,
* the outside part of every port budget: 3.90 ns on ``pix_*``, 5.65 ns on
  the result stream, 20 ns on the ring, and 40% of the clock on the scan
  ports in functional use (2.856 ns in ``clk``).

What differs:

===============================  ===================  ====================
figure                           release 1.1          release 1.2
===============================  ===================  ====================
``clk`` period                   8.70 ns              7.14 ns
bound on the top's reset wires   8.70 ns              7.14 ns
``clk`` registers, slow corner   1.587 to 1.862 ns    1.743 to 1.950 ns
(model at transition 0)          mean 1.678 ns        mean 1.840 ns
``clk`` registers, fast corner   0.653 to 0.756 ns    0.717 to 0.794 ns
(model at transition 0)          mean 0.694 ns        mean 0.753 ns
SRAM clock pins, slow corner     1.323 to 1.419 ns    1.144 to 1.220 ns
SRAM lead on the read registers  about 0.3 ns         0.59 to 0.74 ns
power, whole run from empty      25.9 mW              31.8 mW
static drop at that power        0.068%               0.076%
===============================  ===================  ====================

The top balances its clock against the mean register arrival of the
grade it places, 1.840 ns at the slow corner and 0.753 ns at the fast one
at a clock transition of 0. The SRAM clock pins run ahead of their read
registers by about 0.6 ns on purpose, and they are the low end of the
models' insertion range. The power in that table is the whole-run average
of those releases. The supply figure of release 1.4 at 140 MHz is 59.3 mW,
49.5 mA at 1.2 V, which the top's TopMetal2 straps must carry (Supply
power). Every input of
the grade's abstract leaves the top at least half of the kit's antenna
ratio: ``rst_n`` takes 98.2 of 200 without a diode, and seven inputs have
a diode (``scan_en``, ``scan_mode``, ``scan_in[1]``, ``[2]``, ``[3]``,
``[4]`` and ``[8]``). ``make GRADE=psi140 FINAL_STAGE=7_fill
antenna-margins`` writes the table.

The models were checked against the grade's routed timing with the fill
(``make GRADE=psi140 FINAL_STAGE=7_fill liberty-check``): 1,468 arcs, the
largest difference 4.8 ps on the minimum period of ``ring_clk`` and at
most 2 ps on every setup, hold and clock-to-output arc. The reset
length stays 4 ``ring_clk`` cycles (200 ns), which is 28 cycles of the
faster ``clk``. The figures of this section come from run 012.

Release 1.3
-----------

Release 1.3 adds the height restart and the ``revision`` register
(``interface.rst``) to both grades by an ECO on their routed release
databases, so the top keeps its placement of the block. Each grade's
views come from its filled ECO database:

::

    make GRADE=psi FINAL_STAGE=9_eco1_fill handoff       # 115 MHz, into build/psi/handoff_9_eco1_fill/
    make GRADE=psi140 FINAL_STAGE=9_eco1_fill handoff    # 140 MHz, into build/psi140/handoff_9_eco1_fill/

What the top must take again: the GDS, both netlists, the Liberty models
of the three corners, the SPEF and the SDC of each grade. The logic
behind the ring node's read register and the line buffer's descriptors
changed, new cells stand in the rows, and in each grade scan chains 3 and
8 are one flop longer (``restart_armed`` in chain 3, the new
configuration bit in chain 8): 537 and 387 flops in the 115 MHz grade, 538
and 387 in the 140 MHz grade.

What stays the same: the LEF of each grade (``make check-lef`` compares
it with the release's, routed with routed and filled with filled, and
finds no difference), the outline, every pin with its shape, layer and
position, the pin order, and the supply straps. The ports, their timing
budgets and the clocks are those of releases 1.1 and 1.2.

Spare cells and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grades hold 47 spare groups at the same sites
(``eco/spare_sites.txt``, on a 185 um grid over the channels and the east
region, see ``plan.rst``, "ECO of release 1.3"). Each group holds two each
of ``inv_1``, ``nand2_1`` and ``nor2_1``, one each of ``mux2_1``,
``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``buf_2``, two ``sdfrbpq_1`` and
four ``tielo``. Every input, the flops' clock, data, scan and reset pins
included, is tied low, every output is open, and the flops are on no scan
chain. They are named ``spare_NN_CELL_a`` and ``_b`` with the group number
``NN`` from 00 to 46, and they are fixed and kept out of every repair.

The 16 revision bits stand as pairs of tie cells, ``revision_<bit>_high``
(``sg13g2_tiehi``) and ``revision_<bit>_low`` (``sg13g2_tielo``), each pair
side by side, south of the ring node's read register (``ring_out_data``,
at 1,719 to 1,746 um across and 1,187 to 1,236 um up in both grades): at
1,651 to 1,813 um across and 1,024 to 1,142 um up in the 115 MHz grade,
and at 1,596 to 1,764 um across and 1,024 to 1,149 um up in the 140 MHz
grade (lower-left corners, from the filled DEFs of run 014), so 40 to 210
um from the register, where the rows had room. In each pair the cell of
the bit's value drives the read multiplexer and the other drives
nothing. ``make check-revision`` lists
which cell drives each bit.

A later metal-only change uses them so:

* A new revision: for each bit that changes, the wire from the driving tie
  cell moves to its partner, on Metal1 and Metal2 within the pair. 0x0104
  moves bits 0 and 1 to ``_low`` and bit 2 to ``_high``.
* A logic fix: the inputs of the needed spare gates are cut from their
  group's tie net and wired to the logic, and their outputs to the loads.
  A spare flop takes the clock from the nearest leaf of its domain, and its
  reset from the reset net of its neighbours, and must be stitched into a
  chain or listed as exempt. The base layers, and so the GDS below Metal1,
  stay the same.

The picture ``doc/layout_eco1.png`` shows the spare groups (green), the
revision cells (yellow) and the ECO's new cells (cyan) of the 140 MHz grade.

Figures that rest on estimates
------------------------------

* Parasitics: the kit's extraction rules are nominal, and the slow and fast
  corners scale them by 1.12 and 0.88 rather than using rule sets of their
  own.
* Fill: the layout's extraction counts each fill shape as capacitance to
  ground, which is no less than the floating fill gives. The sign-off
  command's own extraction does not see the fill at all, so its slack is
  that of the layout without fill, and the fill's effect rests on the
  layout's extraction (runs 008 and 009).
* The supply figures (48.3 mW and 59.3 mW) and the static drop: the
  activity comes from the ``test=workload`` bench run without cell delays,
  so glitch power is left out, and the drop is static. The SRAMs' share is
  counted from their accesses and priced with the Liberty at the typical
  corner, and added to the sign-off's figure for the rest.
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
``make antenna-margins`` holds every input of the abstract to half the kit's
antenna ratio (see Antennas at the pins), and ``make signoff-fill`` runs them
on release 1.1, together with the equivalence of the final netlist with the
RTL and the density deck. The sign-off command plants a fault for the hand-off
and the Liberty checks in a copy of the project on every whole run, so each
is seen to fail (``[[fault]]`` in ``signoff/psi.toml`` and
``signoff/psi_fill.toml``, which adds one for the antenna margins). The equivalence
check has no planted fault of its own.

Release 1.4
-----------

Release 1.4 adds status bit 8, *length refused*, and moves ``revision`` to
0x0104 (``interface.rst``). The chip top keeps every base-layer mask of
release 1.3: the change is made in metal alone, with spare cells and
revision tie pairs that release 1.3 placed. Each grade's views come from
its filled ECO database:

::

    make GRADE=psi FINAL_STAGE=11_eco2_fill handoff       # 115 MHz, into build/psi/handoff_11_eco2_fill/
    make GRADE=psi140 FINAL_STAGE=11_eco2_fill handoff    # 140 MHz, into build/psi140/handoff_11_eco2_fill/

Masks. ``make compare-gds`` compares each layout's GDS with that of
release 1.3, layer by layer, and finds no difference on any layer below
Metal1, nor on Via4 and above. The masks that the top must make again are:

=========  ======================================  ==========================
grade      masks                                   why
=========  ======================================  ==========================
115 MHz    Via1, Metal2, Via2, Metal3              new wire on Metal2 and
                                                   Metal3
140 MHz    Via1, Metal2, Via2, Metal3              new wire on Metal2 and
                                                   Metal3
=========  ======================================  ==========================

Metal1 keeps its mask: the new vias land on the cells' pins, and the
Metal1 fill is not touched. The fill of Metal2 and Metal3 changes only
within 12 um of the changed nets. In the 115 MHz grade three nets that give
up pins had wire on Metal4 (the tie nets of groups 40 and 44,
``spare_40_tielo_a_net`` and ``spare_44_tielo_a_net``, and the old data
net of ``ring_out_data[8]``, ``eco1_01991``). The stage cuts them below
Metal3 and keeps their wire from Via3 up, so Via3 and Metal4 keep their
masks; the tie net of group 40 keeps an open stub of 36 um on Metal3 and
Metal4 that leads to no pin (doc/design_review.rst, M10).
``runs/018-release-1.4-masks.rst`` lists the layers of every changed net.

What the top takes again: the GDS, both netlists, the Liberty models of
the three corners and the SPEF of each grade. The logic behind status bit
8 and the read register changed, and the ``ring_clk`` scan chain (chain 8)
is one flop longer, 388 flops in both grades: ``spare_40_sdfrbpq_1_b``
follows ``u_ring_node.flags[4]``.

What stays the same: the LEF of each grade (``make check-lef`` compares
it with release 1.3's, routed with routed and filled with filled), the
base layers and every cell in its place, the outline, every pin with its
shape, layer and position, the pin order, the supply straps, and the SDC.

The supply figures of the Power section, 48.3 mW at 115 MHz and 59.3 mW at
140 MHz with rows streaming, replace the whole-run averages that these
notes gave for releases 1.1 to 1.4 (25.9 mW and 31.8 mW). The layout did
not change for them.

Spare cells used
~~~~~~~~~~~~~~~~

Both grades use 12 spare cells in two groups, named in
``eco/mapping_psi.txt`` and ``eco/mapping_psi140.txt`` with the nets
that each reads and drives. ``make spare-census`` lists every group.

=====  ==============================================================  ====  ====
group  cells used                                                      used  free
=====  ==============================================================  ====  ====
40     ``sdfrbpq_1_b`` (the flag), ``mux2_1_a``, ``o21ai_1_a``,        8     9
       ``a21oi_1_a``, ``inv_1_a``, ``inv_1_b``, ``nand2_1_b``,
       and ``nand2_1_a`` (115 MHz) or ``nor2_1_a`` (140 MHz)
44     ``nand2_1_a``, ``nor2_1_a``, ``nor2_1_b``, ``inv_1_a``          4     13
=====  ==============================================================  ====  ====

The 45 other groups are untouched, with 17 free cells each. Of the 611
gates and flops that release 1.3 placed, 599 are free, and 93 of the 94
spare flops. Free counts include each group's four tie cells.

The revision pairs of bits 0, 1 and 2 changed drivers: the ``_low`` cells
of bits 0 and 1 and the ``_high`` cell of bit 2 now drive the read
multiplexer, and their partners drive nothing. The other 13 pairs are as
in release 1.3, so every bit can still change in metal alone.

Release 1.5
-----------

Release 1.5 keeps the interface of release 1.4 and gives ``revision``
0x0105. Its RTL reads a row held by ``res_ready`` as ``plan.rst``
("Memories") states and never loads the status word during a core reset
(``interface.rst``). The readers' new registers cannot be made in metal,
so both grades are laid out afresh from ``rtl/``. The top takes every mask
and every view of each grade again: the GDS, the LEF, both netlists, the
Liberty models of the three corners, the SPEF and the SDC.

What stays the same: the outline, every pin with its shape, layer and
position (``doc/pin_order.txt``), the pin order, the supply straps, the
port budgets and the clocks. The floorplan, the macro places, the power
grid and the clock structure are those of release 1.1.

Spare and revision cells. The placement makes the spare groups of release
1.3 anew on its 185 um grid: 49 groups (833 cells) in the 115 MHz grade and
50 groups (850 cells) in the 140 MHz grade, every cell free (inputs on its
group's tie cells, no load). Each group holds the 17 cells listed under
"Spare cells and revision cells" above. The groups stand where the new
placement has logic around a grid point, so their places differ from
release 1.4's, and ``build/GRADE/3_place_spares.txt`` lists them. The 16
revision pairs stand side by side, each with one cell that drives nothing,
so every bit of ``revision`` can still change in the metal layers alone.
