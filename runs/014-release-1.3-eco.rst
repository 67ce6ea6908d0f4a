Run 014: the release 1.3 ECO of both grades
===========================================

The height restart and the ``revision`` register (``doc/plan.rst``,
"Release 1.3: height restart and revision"), made as a functional ECO on
the routed release database of each grade: 1.0 for 115 MHz and 1.2 for
140 MHz. The run started from an empty build folder in the working tree,
on 15 cores and 47 GB:

1. ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` at commit
   ``77c2016`` plus the review rows of ``1f8f9ef``. The two grades' layout
   makes wrote the shared patched copy side by side, and one grade's case
   generation failed; the copy was found equal to a fresh one, the grade
   was built again alone, and ``34a02bf`` makes the copy once ahead of
   both grades.
2. ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` at ``34a02bf``.
   Both release databases were rebuilt and matched their hashes, and the
   ECO and fill stages ran on both grades in about 5 minutes. Of the four
   sign-offs run side by side, three were killed by the kernel for want of
   memory (each sign-off process grew to 5 to 7 GB, with the DRC decks
   beside it), and ``psi_eco1`` failed one planted fault, whose clean
   run found no release LEF on an empty build. ``cb4760c`` makes the
   release's views before the sign-off run; ``80bf6d0`` runs the release
   bars two at a time as well.
3. The four sign-off targets at ``cb4760c``, two at a time, with
   ``--record``: the figures below. The routed pair took 36 minutes with
   the own checks. The rows of ``psi_eco1`` in ``runs/signoff.csv`` were
   first written by the failed run of step 2 and committed with
   ``cb4760c``; step 3 wrote the same values again.

Verdicts
--------

::

    psi-eco1: SIGNOFF PASS psi_eco1: 31 passed; not applicable: rebuilt, levels, record; own checks passed
    psi140-eco1: SIGNOFF PASS psi140_eco1: 31 passed; not applicable: rebuilt, levels, record; own checks passed
    SIGNOFF OPEN psi_eco1_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record
    SIGNOFF OPEN psi140_eco1_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

``record`` is not applicable in a run that writes the record. The only open
item of the filled configurations is TM2.c, the TopMetal2 density, under
the pending rows ``psi_eco1_fill:drc:rule/TM2.c`` and
``psi140_eco1_fill:drc:rule/TM2.c``, with the reason of releases 1.1 and
1.2. The check lines of each run are in ``014-signoff-excerpt.txt``. The
release bars of the four run in run 015.

Goals, set from the patch
-------------------------

``scripts/frozen_except.py`` writes the ``except`` lists and the goals of
the routed configurations from the ECO's own report of the patch
(``build/GRADE/eco1/cones.txt``), before the sign-off: ``cells_moved`` 0;
``cells_removed`` at most the cells that the sweep removes, since nothing
else may go; ``nets_rerouted`` at most three for each net that the patch
touches (its new and changed nets, the nets of the swept cells and the
spare groups' tie nets), since the router may rip up a neighbour's wire
beside each. The script took the counts from a trial run of the ECO
stage, before the first sign-off of the ECO configurations.

======================================  ==============  ==============
ECO (flow report ``8_eco1.txt``)        115 MHz         140 MHz
======================================  ==============  ==============
changed registers (fan-in copied)       19              19
new registers                           2               2
new logic cells from the patch          365             369
fanout buffers (E8)                     6               6
spare cells (47 groups of 17)           799             799
cells added (flow)                      1,170           1,174
cells removed by the sweep              213             208
cells moved                             0               0
start cells resized                     0               0
nets rerouted (flow)                    862             866
======================================  ==============  ==============

======================================  ==============  ==============
sign-off, ``frozen`` and goals          ``psi_eco1``    ``psi140_eco1``
======================================  ==============  ==============
``cells_added``                         1,154           1,158
``cells_removed`` (bound)               213 (213)       208 (208)
``cells_moved`` (bound)                 0 (0)           0 (0)
``cells_resized``                       0               0
``nets_rerouted`` (bound)               1,260 (1,680)   1,246 (1,692)
``except``: removed, new flops, spares  213, 2, 94      208, 2, 94
======================================  ==============  ==============

The sign-off's count of added cells is 16 below the flow's; the flow
counts every cell that its stage created, the sign-off compares the DEFs.
The filled configurations, held against their own routed ECO DEF, report
no cell added, removed or moved and 7 and 6 nets rerouted.

Timing, power and drop
----------------------

=============================  ==========  ==========  ==========  ==========
sign-off                       1.0         1.3 115     1.2         1.3 140
=============================  ==========  ==========  ==========  ==========
period                         8.70 ns     8.70 ns     7.14 ns     7.14 ns
setup, slow                    +1.493 ns   +1.493 ns   +0.132 ns   +0.131 ns
hold, fast, worst of modes     +0.078 ns   +0.075 ns   +0.060 ns   +0.063 ns
hold, fast, functional         (a)         +0.089 ns   +0.068 ns   +0.065 ns
power at the workload          25.82 mW    25.83 mW    31.70 mW    31.72 mW
static drop                    0.068%      0.068%      0.081%      0.081%
cells (synthesis)              32,212      32,244      32,463      32,510
=============================  ==========  ==========  ==========  ==========

(a) The record of release 1.0 holds only the worst hold of both modes. In
release 1.3 the worst hold of both grades is in shift.

Filled, at sign-off: ``psi_eco1_fill`` setup +1.493 ns, hold +0.075 ns,
25.88 mW, drop 0.068%; ``psi140_eco1_fill`` +0.131 ns, +0.062 ns,
31.77 mW, 0.076%. The sign-off's extraction does not see the fill
(pending row ``fill_extraction``); the flow's extraction with the fill
gives +1.381 ns and +0.064 ns setup.

The loop's slack at the slow corner (flow extraction): 115 MHz +1.519 ns
routed and +1.488 ns filled, the same as releases 1.0 and 1.1; 140 MHz
+0.511 ns routed and +0.483 ns filled, the same as release 1.2. The table
of every path class before and after, for both grades routed and filled,
is ``014-path-classes.txt``. No class that the specification names lost
more than 6 ps of setup (the 140 MHz albedo sum, routed); the ring ports,
which it does not name, lost 17 ps against a slack of 6.7 ns. All four
comparisons gave ``CLASSES PASS``.

In shift mode the setup slack at the slow corner fell from +7.39 to
+5.33 ns (115 MHz) and from +5.59 to +4.12 ns (140 MHz): the new flops'
scan inputs come from the chain's previous flop, which stands where the
chain was. Hold in shift at the fast corner stays above the 0.05 ns floor
that the ECO repairs to (E9), without a repair.

Own checks
----------

Every own check of release 1.2 ran on all four layouts and passed: scan
shift through the nine chains with the ``spare_*`` flops exempt by name,
the four-state reset check, SRAM supply, the clock report, port and loop
slack, the hand-off views with the Liberty check and its self-test, the
equivalence of the final netlist with the patched RTL (``scan_en`` at 0,
``EQUIVALENT`` on all four), the strict antenna deck, and on the filled
layouts the antenna margins and the density report. The new checks passed
on all four: ``REVISION PASS 0x0103``, ``LEF SAME`` (each grade's ECO
abstract against its release's, routed with routed and filled with
filled), ``CLASSES PASS``.

Scan chain lengths, release and ECO: chain 3 gains ``restart_armed`` and
chain 8 the new configuration bit in both grades.

=====  =========  =========  =========  =========
chain  1.0        1.3 115    1.2        1.3 140
=====  =========  =========  =========  =========
0      537        537        537        537
1      535        535        535        535
2      536        536        536        536
3      536        537        537        538
4      536        536        535        535
5      537        537        537        537
6      537        537        537        537
7      527        527        527        527
8      386        387        386        387
all    4,667      4,669      4,667      4,669
=====  =========  =========  =========  =========

The planted faults were all caught: 10 in ``psi_eco1``, 12 in
``psi140_eco1``, 11 in ``psi_eco1_fill`` and 13 in ``psi140_eco1_fill``,
among them ``revision_pair_missing``, ``loop_path_slower`` and
``abstract_pin_moved``.

Benches
-------

The patched bench passed its twelve runs on the RTL and on each final
netlist (sign-off, bench and gatesim), with mutants at 26 of 30 and 19 of
20 in control, and line and branch coverage at 100% and 99.2%. The
survivors are those of release 1.0, which run 005 explains one by one:
``stall_normal``, ``stall_albedo`` and ``read_zero`` without reset, whose
reset values are never read, and two square-root mutants
(``half_recip[3]``, ``resid_half_recip[1]``). This run did not argue them
again on the patched RTL; the patch does not touch their logic.

The released bench, unchanged, on the patched RTL
(``make eco-released-bench``): eleven runs pass, and ``ring`` fails only
with ``BENCH FAIL address 14 reads 0103``, since it expects the unused
address 14 to read 0 as up to release 1.2. On the released RTL the same
target fails, since there ``ring`` passes and the record differs from
``eco/released_bench.expected``.

Not checked, and weaknesses
---------------------------

* The run was in the working tree; run 015 repeats it from a clean
  checkout.
* The bound of ``cells_removed`` is the sweep's count of a trial ECO run,
  so it is exact and any further removal fails it; the bound of
  ``nets_rerouted`` leaves a quarter of its room unused.
* Spare groups stand at 185 um, not the 250 um asked for (E6), and each
  holds 17 cells (four ties) rather than 14 (E7).
* The revision cells stand 40 to 210 um south and south-west of the read
  register, where the rows had room, not beside it.
* The timing of the sign-off does not include the fill (pending row
  ``fill_extraction``).
* Hold is checked in both modes at both corners, and no repair was needed;
  the hold repair's own path (E9) is not exercised by this patch.
* That ``rst_n`` clears an armed restart is seen in the bench only through
  the next first row (``restart_reset_core``); the register is not
  observable at the ports.
* No bench case makes a restart wait for a free bank at the moment of its
  capture.
