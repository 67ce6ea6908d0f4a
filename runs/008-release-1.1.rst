Runs 008 and 009: release 1.1, the filled block
================================================

Release 1.0 had no fill and was below the kit's densities (83 violations of
the density deck), and five scan inputs already took more than the kit's
whole antenna ratio of 200 on the abstract's own count, summed over the
layers. The 1.0 integration notes gave only the Metal5 part of that ratio
(about 195), which understated it. Release 1.1 mends both by one ECO stage
on the routed 1.0 database (``flow/fill.tcl``, ``make layout-fill``). The
RTL, constraints and layout scripts of 1.0 are unchanged, and the clean
checkout of run 009 rebuilt the 1.0 final DEF byte for byte.

Run 008 was the first whole ``make signoff-fill`` in the working tree. Run
009 is ``make release`` from a clean checkout of commit ``bfc85f6``, which
took 51.6 minutes. Its check lines and both verdicts are in
``009-signoff-excerpt.txt``, the sign-off's worst paths and every port in
``009-paths.txt``, and the timing before and after the fill in
``009-fill-timing.txt``.

The ECO stage
-------------

1. The abstract of the 1.0 database is written, and ``scripts/antenna_margins.py``
   lists each input without a diode whose ratio is over 100. Six were:
   ``scan_en`` and ``scan_in[1]``, ``[2]``, ``[3]``, ``[4]`` and ``[8]``.
2. A diode (``sg13g2_antennanp``) is placed for each. Every other cell is
   locked, so only the diodes are legalized. The six pins lie on the south
   edge under line SRAMs 4 and 5, and the nearest free row is the first one
   past the SRAMs' halo, 223 um up, where each net's input buffer also
   stands. The six nets are routed again incrementally; detailed routing
   ended with 0 violations and ``check_antennas`` with none.
3. Each ``sg13g2_fill_8`` whose neighbours are both filler cells becomes two
   ``sg13g2_decap_4`` (64,914 of them). The Activ fill outside the cells
   alone reached only 34.4% against the kit's 35% (AFil.g). Decap cells are
   kept away from logic cells, whose Metal1 they can crowd (M1.b).
4. ``density_fill`` fills Metal1 to Metal5 and TopMetal1 inside the core with
   the shapes of ``flow/fill.json``: squares of 5, 3, 2 and 1.2 um at 0.8 um
   apart and 1.0 um from other shapes on Metal2 to Metal5, rectangles of
   5 x 2 um down to 1.2 um at 0.6 um on Metal1, and 10 x 5 and 5 x 5 um at
   3.0 um and 4.9 um from other shapes on TopMetal1. The flow platform's
   own fill rules, with 5 x 2 um shapes at 1.2 um, left Metal2 at 28.7%
   and Metal3 at 31.6%. The SRAMs' obstructions keep fill off their Metal1
   to Metal4, the layers that their datasheet says they use. The stage
   stops if any fill lands there.
5. The GDS is streamed from the DEF, the fill is moved into the top cell,
   and ``scripts/fill_gds.py`` adds Activ fill (datatype 22) in tiles of 4.6
   and 2 um outside every cell, 1.1 um from each cell's drawn extent and 1 um
   from the die's edge, at the kit's spacing (AFil.b, c, c1, d, e).

The stage's counts (``build/psi/7_fill.txt``): 6 diodes, 129,828 decap
cells, 64,917 ``fill_8`` and 4 smaller filler cells gone, 7 smaller filler
cells new, 338,796 metal fill shapes and 9,453 Activ tiles. A comparison of
the two DEFs finds the six diode nets changed and no other net, and no logic
cell added, removed or moved.

Density
-------

The kit's density deck before (``make density-report``, release 1.0) and
after (run 009):

==========  ===========  ===========  ============
layer       1.0          1.1          kit's range
==========  ===========  ===========  ============
Activ       30.81%       38.03%       35 to 55%
GatPoly     22.98%       22.78%       at least 15%
Metal1      25.33%       41.85%       35 to 60%
Metal2      16.17%       38.50%       35 to 60%
Metal3      18.18%       39.83%       35 to 60%
Metal4      19.09%       45.62%       35 to 60%
Metal5      10.24%       49.63%       35 to 60%
TopMetal1   10.52%       40.23%       25 to 70%
TopMetal2   0.00%        0.00%        25 to 70%
violations  83           1 (TM2.c)
==========  ===========  ===========  ============

The local 800 um windows (MnFil.h, k and AFil.g2, g3) pass on every layer.
TopMetal2 is the chip top's (specification, Layers), so TM2.c stands in
``signoff/pending`` with that reason.

Antennas
--------

Ratio of each fixed input, on the abstract's count (``7_fill_antennas_before.txt``
and ``_after.txt`` in the build; every input in ``doc/antenna_margins.txt``):

================  ==========  ===========  =======  ===================
input             1.0         1.1          limit    margin left in 1.1
================  ==========  ===========  =======  ===================
``scan_en``       196.6       233.4        20,000   19,767
``scan_in[1]``    319.3       773.6        20,000   19,226
``scan_in[2]``    496.5       178.1        20,000   19,822
``scan_in[3]``    414.6       686.2        20,000   19,314
``scan_in[4]``    319.6       534.1        20,000   19,466
``scan_in[8]``    299.6       546.7        20,000   19,453
================  ==========  ===========  =======  ===================

The limit with a diode is the kit's Ant.e. The rerouted nets are longer,
since each now also reaches its diode. Every input without a diode takes at
most 68.6 (``ring_rst_n``), so the least margin without a diode is 131.4 of
200. The strict antenna deck finds 0 violations on the filled GDS.

Timing with the fill
--------------------

The two extractions differ. The flow's extraction counts each fill shape as
capacitance to ground: the 1.1 layout has 6.6% more capacitance in all than
1.0, and up to 56% more on one net (``net8024``). The sign-off command's
extraction runs OpenROAD's ``extract_parasitics`` on the database read from
the DEF. Run on that database once as it was and once with all 338,796 fill
shapes deleted, it wrote the same parasitics, so the command times the
layout as if it had no fill. Its figures (+1.4933 ns setup, +0.0778 ns hold)
are the same as those of 1.0.

The fill's effect is therefore taken from the flow's extraction
(``009-fill-timing.txt``):

==================================  ===========  ===========
figure (flow, extracted)            1.0          1.1
==================================  ===========  ===========
worst setup, func, slow             +1.413 ns    +1.383 ns
worst hold, func, fast              +0.104 ns    +0.101 ns
worst hold, func, slow              +0.279 ns    +0.270 ns
worst setup, shift, slow            +7.389 ns    +7.359 ns
worst hold, shift, fast             +0.072 ns    +0.071 ns
integration loop, setup, slow       +1.52 ns     +1.49 ns
``res_ready``, setup, slow          +1.52 ns     +1.51 ns
result outputs, worst setup, slow   +1.99 ns     +1.97 ns
result ports, worst hold, fast      +0.13 ns     +0.13 ns
==================================  ===========  ===========

Of the five worst setup paths, ``u_albedo_slope.square_z[29]`` lost the
most, 0.07 ns. The fill caused no violation, so the stage repairs nothing.
The hand-off SPEFs and Liberty models come from the flow's extraction, with
the fill, and ``make FINAL_STAGE=7_fill liberty-check`` held all 1,468
arcs to the routed timing with the fill (largest difference 3.8 ps). The
clock tree became about 0.06 ns slower at the slow corner (mean register
arrival 1.678 ns against 1.617 ns, model constraints), and the port
registers stay within 58 ps of the mean arrival.

Frozen
------

``[frozen]`` starts from the 1.0 DEF and keeps the logic, the pins, the pin
order, the outline and the clock tree, with nothing under ``except``. All
five items passed with 0 changes. The check's figures are cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 7, so it
does not count the diodes, decap and filler cells as cells. It counts one
net more than the six that the DEF comparison finds changed. Which net that
is was not found.

Run 008
-------

The whole sign-off gave ``SIGNOFF FAIL psi_fill: 29 passed; failed: drc,
faults``. The DRC failure was TM2.c, which had no row yet. The planted fault
``input_diode_lost`` ended in an error: the antenna margin check failed in
the clean copy too, because the copy's hand-off views had been built from
the 1.0 database. ``make signoff-fill`` runs at the default
``FINAL_STAGE=6_final``, whose ``HANDOFF_DB`` it exported, and the copy's
``make`` took that variable from the environment. The own checks of the run
were hit the same way, so its hand-off, Liberty and margin results were
those of 1.0. ``flow/handoff.mk`` now sets the database itself. After the
fix, ``--only faults`` caught all eight faults, and run 009 repeated the
whole run from a clean checkout.

Run 009 verdicts
----------------

::

    make signoff-fill:     SIGNOFF OPEN psi_fill (not signed off): 31 passed; open: drc;
                           not applicable: rebuilt, levels
    signoff run --release: SIGNOFF FAIL psi_fill (not signed off): 31 passed; failed: drc;
                           not applicable: rebuilt, levels

The only open item in both is ``drc`` ``rule/TM2.c``. The release bars allow
nothing open, so the release run counts the pending row as a failure.
Release 1.1 is therefore not signed off at the release bars. The whole run's
DRC ran the kit's main and extra rules with density (1,320 s), and found
nothing else. The release run left out the extra rules ("the kit's extra
rules were not run: this is a release of over 10,000 cells"). ``faults``
caught all eight planted faults and ``record`` held 17 of 17 figures to
those of run 008. Release 1.0 still passes its own configuration (run 007).

Own checks on the filled layout
-------------------------------

=========================  ==============================================================
check                      result
=========================  ==============================================================
scan-sim-final             9 chains, 4,667 flops, 553 bits through each
xcheck-final               four-state reset check passes, 64 results
check-sram-supply-final    every supply strip fed
clock-report               port registers within 58 ps of the mean arrival
port-slack                 every result-stream port and the loop positive, with fill
handoff                    0 faults, 129 port bits, 3 timing models, 9 other views
liberty-check              0 faults over 1,468 arcs at the slow and fast corners
liberty-check-selftest     fails both altered models, passes the written one
equiv-final                equivalent to the RTL with ``scan_en`` held at 0; the 7 diodes
                           only load their nets
antenna-strict             0 violations
antenna-margins            0 faults, 73 inputs, 7 with a diode
density-report             1 violation, TM2.c
=========================  ==============================================================

Not checked
-----------

* The timing of the sign-off command does not include the fill. The fill's
  effect rests on the flow's extraction, which counts fill as grounded.
* The seventh net of the frozen check's count.
* Whether a top's wire at each of the six pins is protected by its diode
  was not simulated by adding metal at the pins. The abstract gives the
  diode area, and the top's router counts it as the kit's rules do.

Later: the seventh net that the frozen check counts is the fill, which it
counts under one more name beside the nets (``012-grade-signoff.rst``,
Frozen checks).
