Run 020: the last release 1.4 bar, and make release-1.3
=======================================================

Two runs side by side on 15 cores and 47 GB, both started at 03:24 on
commit ``d04cc8a`` (records only after the release 1.4 commit
``d213be3``): the release bar of ``psi140_eco2_fill``, which run 019 had
left unfinished, and the first whole ``make release-1.3``. The check lines
of both are in ``020-signoff-excerpt.txt``. Three sign-offs ran at a time
from 03:29 to 04:46; the least free memory seen, sampled once a minute,
was 4 GB, and no process was killed.

The bar of psi140_eco2_fill
---------------------------

``signoff run signoff/psi140_eco2_fill.toml --release`` in the working
build, whose four release 1.4 DEFs equal ``runs/release-1.4.sha256``
(``sha256sum -c``: four ``OK`` before the run), so this is the layout of
runs 018 and 019. It ended at 04:46, after 82 minutes, 57 of them in
``faults``:

::

    SIGNOFF FAIL psi140_eco2_fill (not signed off): 30 passed; failed: drc, goals; not applicable: rebuilt, levels

The failed items are those open in the whole run of run 019: ``rule/TM2.c``
and the goals ``cells_added`` (3), ``cells_removed`` (3) and
``nets_rerouted`` (35 against 34), each on its pending row. Every other
check passed: ``faults`` 16 of 16, ``record`` 17 of 17 against the rows in
``signoff.csv``. With this, all four release 1.4 configurations have been
through the release bars, and each failed only on its pending rows.

The ``tool:`` rows were tried again with the command as installed
(``signoff 1.6d``): ``signoff run signoff/psi_eco2.toml --only
frozen,goals`` read ``frozen`` 10 of 10 passed and again counted 3 cells
added and 3 removed for the revision swaps, as the bar above did for the
filled 140 MHz layout, with 35 nets rerouted for its 34 nets and the fill.
The rows stand.

make release-1.3
----------------

``make release-1.3 SIGNOFF_JOBS=2`` on a clean checkout of ``d04cc8a``
with an empty build folder, 03:24 to 06:04 (160 minutes): the layouts of
releases 1.0 to 1.3 of both grades took 5 minutes, the four whole
sign-offs with their own checks ran to 05:16, the release bars, two at
a time, to 06:04.

::

    psi-eco1: SIGNOFF PASS psi_eco1: 32 passed; not applicable: rebuilt, levels; own checks passed
    psi-eco1-fill: SIGNOFF OPEN psi_eco1_fill (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels; own checks passed
    psi140-eco1: SIGNOFF PASS psi140_eco1: 32 passed; not applicable: rebuilt, levels; own checks passed
    psi140-eco1-fill: SIGNOFF OPEN psi140_eco1_fill (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels; own checks passed

    SIGNOFF PASS psi_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL psi_eco1_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels
    SIGNOFF PASS psi140_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL psi140_eco1_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels
    == release layouts
    build/psi/6_final.def: OK
    build/psi/7_fill.def: OK
    build/psi140/6_final.def: OK
    build/psi140/7_fill.def: OK
    build/psi/8_eco1.def: OK
    build/psi/9_eco1_fill.def: OK
    build/psi140/8_eco1.def: OK
    build/psi140/9_eco1_fill.def: OK

These are the verdicts of run 015 on the release commit ``40cb23c``. The
filled configurations fail the bars on ``rule/TM2.c`` alone, the chip
top's TopMetal2, so the target exits with an error as it did in run 015.
The eight DEFs of releases 1.0 to 1.3 equal ``runs/release-1.x.sha256``.
Every own check passed on the four layouts (``SCAN PASS 9 chains, 4669
flops`` at 115 MHz, ``REVISION PASS 0x0103``, ``LEF SAME``, ``CLASSES
PASS``, equivalence with the 1.3 RTL, strict antenna count, and the rest
of run 015's list), and every planted fault was caught (10, 11, 12 and 13
at the bars).

Figures, from each whole run's report, against run 015:

=======================  ==================  ==================
figure                   115 MHz             140 MHz
=======================  ==================  ==================
setup, slow              +1.493 (+1.493)     +0.131 (+0.131)
hold, fast               +0.075 (+0.075)     +0.063 (+0.063)
cells added, removed     1,154, 213          1,158, 208
nets rerouted            1,260 (1,260)       1,246 (1,246)
power, routed / filled   25.83 / 25.88 mW    31.72 / 31.77 mW
static drop, r. / f.     0.068% / 0.068%     0.081% / 0.076%
=======================  ==================  ==================

``record`` passed in every whole run and bar (17 of 17).

CI
--

``.ci/run`` on a clean clone of ``bcd5f7b`` with an empty environment and
``HOME`` unset, from 05:18 to 05:40 beside the release bars of ``make
release-1.3`` (two at a time), failed:
``32 passed, 1 failed`` in 1,307 s. The failure was ``mutant-equivalence``:
it applies every patch in ``tests/mutants``, and took the ring node
mutant's patches that ``bcd5f7b`` had put there. ``2fa7f3e`` moves them
to ``tests/mutants/ring_node``. The run on ``2fa7f3e``, alone, is below.

``.ci/run`` on a clean clone of ``2fa7f3e``, alone on the machine, with
an empty environment and ``HOME`` unset: ``33 passed, 0 failed`` in 781 s,
``mutant-equivalence`` (the three square-root mutants) and the new
``eco2-mutant-equivalence`` (``length_clear_wins, proof: PROVED``,
``control: UNPROVED``) among them.
The same on ``8fe7375``, the last records commit of the run: ``33 passed,
0 failed`` in 686 s.
