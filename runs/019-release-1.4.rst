Run 019: release 1.4 on d213be3
===============================

``make release SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` on a clean checkout
of commit ``d213be3`` with an empty build folder, on 15 cores and 47 GB,
started at 22:33. The commit holds the ECO stage with the cut at the pin
(``14ce789``, run 018) and the list of the four release 1.4 DEF hashes.
CI ran on a clean clone of ``4d97036`` beside it (below).

Layouts
-------

The releases 1.0 to 1.3 and the release 1.4 ECO of both grades, routed and
filled, took 17 minutes; the four whole sign-offs with their own checks
ran from 22:50 to 01:53, two at a time. The four 1.4 DEFs equal
``runs/release-1.4.sha256`` (the hashes of run 018's working build), so
the 140 MHz ones are also those of run 017. The cut report of the 115 MHz
stages is that of run 018: ``eco1_01991`` and ``spare_40_tielo_a_net`` cut
at their pins, ``spare_44_tielo_a_net`` left to the router.

The whole sign-offs
-------------------

::

    psi-eco2: SIGNOFF OPEN psi_eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record; own checks passed
    psi-eco2-fill: SIGNOFF OPEN psi_eco2_fill (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, record; own checks passed
    psi140-eco2: SIGNOFF OPEN psi140_eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record; own checks passed
    psi140-eco2-fill: SIGNOFF OPEN psi140_eco2_fill (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, record; own checks passed

``record`` is not applicable in a run that writes the record; its rows
are in ``signoff.csv``. The open items are the ``tool:`` rows of the goals
(``cells_added`` and ``cells_removed`` at 3 for the revision swaps, and on
the filled layouts ``nets_rerouted`` at the mapping's count plus the fill)
and, filled, ``rule/TM2.c``. Every other check passed, the planted faults
included. ``019-signoff-excerpt.txt`` holds the check lines.

Figures against release 1.3, from the sign-off (the filled setup is the
flow's, since the sign-off's extraction does not see the fill):

=======================  ==================  ==================
figure                   115 MHz             140 MHz
=======================  ==================  ==================
setup, slow, func        +1.493 (+1.493)     +0.131 (+0.131)
hold, fast, shift        +0.075 (+0.075)     +0.062 (+0.063)
hold, fast, func         +0.089 (+0.089)     +0.065 (+0.065)
power, routed / filled   25.83 / 25.88 mW    31.72 / 31.77 mW
static drop, r. / f.     0.068% / 0.068%     0.081% / 0.076%
=======================  ==================  ==================

The 115 MHz grade's worst hold moves from 0.075345 to 0.075402 ns against
run 017, and its wire from 1,986,100 to 1,986,273 um: ``eco1_01991``
keeps its Metal4 path and reaches ``spare_44_nor2_1_b`` from its end.

Own checks
----------

Every own check passed on all four layouts: scan simulation through nine
chains (chain 8, ``ring_clk``, 388 flops in both grades), x-check, SRAM
supply, clocks, port and loop slack, hand-off views and Liberty with its
self-test, equivalence of each final netlist with the 1.4 RTL, the strict
antenna count (0), antenna margins and density on the filled layouts,
``REVISION PASS 0x0104``, ``LEF SAME`` against release 1.3, ``CLASSES
PASS`` (``019-path-classes.txt``: no class loses anything; the ring
ports gain 1 ps of hold in the 115 MHz filled and 140 MHz routed layouts),
``SPARES PASS 47 groups, 12 cells used, 787 free`` and the GDS comparison:

::

    115 MHz routed:  GDS PASS 32 layers same, 4 metal layers changed (Metal2, Via1, Via2, Metal3)
    115 MHz filled:  GDS PASS 37 layers same, 6 metal layers changed (the same, and the fill of Metal2 and Metal3)
    140 MHz routed:  GDS PASS 32 layers same, 4 metal layers changed (Metal2, Via1, Via2, Metal3)
    140 MHz filled:  GDS PASS 37 layers same, 6 metal layers changed (the same, and the fill of Metal2 and Metal3)

The release bars
----------------

The release bars, ``signoff run signoff/CONFIG.toml --release`` on the same
build two at a time, started at 01:53 with the two 115 MHz configurations:

::

    SIGNOFF FAIL psi_eco2 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
    SIGNOFF FAIL psi_eco2_fill (not signed off): 30 passed; failed: drc, goals; not applicable: rebuilt, levels

At the bars an open row counts as failed: the failed items are the
``tool:`` rows of the goals and, filled, ``rule/TM2.c``. Every planted
fault gave its expected failure (13 of 13, 14 of 14), and ``record``
passed against the rows that the whole runs wrote (17 of 17); they ended
at 02:02 and 02:15. The 140 MHz bars followed as each slot came free. ``psi140_eco2`` ended with ``SIGNOFF FAIL
psi140_eco2 (not signed off): 31 passed; failed: goals`` at 02:57 (faults
15 of 15, record 17 of 17); ``psi140_eco2_fill`` had not ended when this record was
written, and its bar run of run 018, on the layout with the same DEF
hash, read 30 passed, failed only on the same rows and TM2.c. The release
target's own hash step, which follows the bars, had not run either.

The release databases
---------------------

The release target compares them last, after the bars. So that the
comparison was seen before the end of the session, its step was also run
by hand in the same build at 01:25, while the last sign-off's own checks
ran on the layouts built at the start (``make GRADE=psi build/psi/7_fill.odb``, the same
for ``psi140``, then ``sha256sum -c runs/release-1.x.sha256
runs/release-1.4.sha256``): all twelve DEFs of releases 1.0 to 1.4
matched (``OK``), the filled 1.1 and 1.2 databases already built by the
ECO layouts of release 1.3.

CI
--

``.ci/run`` on a clean clone of ``4d97036`` with an empty environment and
``HOME`` unset, beside the release run: ``32 passed, 0 failed`` in 1,008
s, the new ``def-cut-selftest`` among them.
