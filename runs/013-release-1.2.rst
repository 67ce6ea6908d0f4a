Run 013: release 1.2
====================

``make release`` from a clean checkout of commit ``61a0c81``, with an
empty build folder, on 15 cores. It built the layouts of both grades side
by side, ran the whole sign-off and the own checks of all four
configurations two at a time, then the release bars of the two grade
configurations side by side, and compared the 1.x layouts with the hashes
of their release builds. The layouts and the four sign-offs took 83
minutes, the release bars 33 more; the check lines of each configuration are in ``013-signoff-excerpt.txt``.

Verdicts
--------

::

    psi-routed: SIGNOFF PASS psi: 31 passed; not applicable: frozen, rebuilt, levels; own checks passed
    psi-fill: SIGNOFF OPEN psi_fill (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels; own checks passed
    psi140-routed: SIGNOFF PASS psi140: 32 passed; not applicable: rebuilt, levels; own checks passed
    psi140-fill: SIGNOFF OPEN psi140_fill (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels; own checks passed

    SIGNOFF PASS psi140: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL psi140_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels
    == layouts of releases 1.0 and 1.1
    build/psi/6_final.def: OK
    build/psi/7_fill.def: OK

The two lines after the sign-offs are the release bars, which allow
nothing open, so ``make release`` exited with an error for the filled
grade's TM2.c, as it did for release 1.1. The run took 116 minutes.

The only open item of both filled configurations is TM2.c, the density of
TopMetal2, which belongs to the chip top (pending rows
``psi_fill:drc:rule/TM2.c`` and ``psi140_fill:drc:rule/TM2.c``). So the
routed 140 MHz grade is signed off at the release bars, and the filled one
is not while that row stands, as for release 1.1.

Every own check passed on every configuration: scan shift through the nine
chains, the four-state reset check, SRAM supply, clock report with the SRAM
lead, port and loop slack, the hand-off views with the Liberty check, the
equivalence of the final netlist, the strict antenna deck, the timing
excerpt, and on the filled layouts the antenna margins and the density
report. The planted faults were all caught: 7 in ``psi``, 8 in
``psi_fill``, 9 in ``psi140`` and 10 in ``psi140_fill``.

Layouts
-------

The rebuilt DEFs of the 1.x releases equal those of their release commits
(``runs/release-1.x.sha256``, checked by ``make release``):

=======================  ==================================================================
DEF                      SHA-256
=======================  ==================================================================
1.0 ``6_final.def``      ``cec8554e388b02d5ba88f3a6f2f97cac77c7a0eabb3365a26bedf7d2cc838876``
1.1 ``7_fill.def``       ``cd2f35a7125a934836af4c04e0abcdb14a0dc1aa03ec1aa6d32b0c85623c6e95``
1.2 ``6_final.def``      ``7750b225c3224ac63204332d3df80d90a309a2b3d12d67180814507e6f4c5c42``
1.2 ``7_fill.def``       ``ab5fa91f7c9ade4e3993e13fafa1cf99f07221d1672aabd51c7e42d999b6ed60``
=======================  ==================================================================

The 1.2 DEFs equal those of run 012 in the working tree, so the figures of
run 012 hold for the release.

Figures
-------

==================================  ==============  ==============  ==============
figure (sign-off)                   1.1 (psi_fill)  1.2 (psi140)    1.2 filled
==================================  ==============  ==============  ==============
period                              8.70 ns         7.14 ns         7.14 ns
setup, slow                         +1.493 ns       +0.132 ns       +0.132 ns
hold, fast                          +0.078 ns       +0.060 ns       +0.060 ns
loop, flow, slow                    +1.49 ns        +0.51 ns        +0.48 ns
``res_ready``, flow, slow           +1.51 ns        +0.10 ns        +0.10 ns
worst output, flow, slow            +1.97 ns        +0.44 ns        +0.41 ns
port registers from the mean        175 ps          113 ps          113 ps
power                               25.87 mW        31.70 mW        31.75 mW
static drop                         0.068%          0.081%          0.076%
nets rerouted (frozen)              7               --              6
==================================  ==============  ==============  ==============

The flow's loop and port figures are with fill for the filled columns. The
sign-off's setup and hold are the same with and without fill, since its
extraction does not see the fill (pending row ``fill_extraction``); the
flow's extraction with the fill gives +0.066 ns setup and +0.102 ns hold
for the filled grade. The frozen count of the filled configurations
includes the fill under one more name (run 012). The worst paths of the
filled grade are in ``013-paths-fill.txt``.

Not checked
-----------

* The timing of the sign-off does not include the fill.
* The release bars' DRC ran without the kit's extra rules, which the
  command leaves out of a release run above 10,000 cells. The whole runs
  before them ran those rules, and found nothing but TM2.c.
* Scan shift hold is not repaired by the flow; it is checked (+0.060 ns
  at the fast corner).
* No whole ``make signoff`` ran the four configurations four at a time.
  Two at a time, each sign-off took 18 to 27 minutes and up to 6 GB.
