Runs
====

One row for each run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty
unless a column says otherwise. Placement figures use ideal clocks and
estimated wires. Cells are those of synthesis; the placed cell area includes
scan flops, ties and repair buffers. Hold is the worst at the fast corner,
DRC counts router violations, and the loop is the integration loop (the 16
``height`` registers of ``u_integrator``). A dash is a figure the stage does
not have.

===  =======  ===============  ======  ======  ========  ========  =====  ==========  ==========  ========================
run  commit   stage reached    WNS ns  TNS ns  hold ns   overflow  DRC    cells       cell um2    loop slack ns
===  =======  ===============  ======  ======  ========  ========  =====  ==========  ==========  ========================
001  146c6b3  synthesis        -1.56   -82.7   --        --        --     32,219      496,047     (by fan-out estimate)
002  146c6b3  placement        +0.97   0.00    --        --        --     32,219      596,800     +1.47
003  8fb262e  sign-off         +1.49   0.00    +0.031    1 track   0      32,212      620,710     +1.52
004  a6b9949  sign-off         +1.49   0.00    +0.031    1 track   0      32,212      620,710     +1.52
005  e06310d  sign-off (PASS)  +1.49   0.00    +0.078    0         0      32,212      621,828     +1.52
006  d24fde7  sign-off (PASS)  +1.49   0.00    +0.078    0         0      32,212      621,828     +1.52
007  205d09e  release (PASS)   +1.49   0.00    +0.078    0         0      32,212      621,828     +1.52
008  7512e8c  1.1 sign-off     +1.49   0.00    +0.078    0         1      32,212      621,860     +1.49
009  bfc85f6  1.1 release      +1.49   0.00    +0.078    0         1      32,212      621,860     +1.49
010  19f7918  140: synthesis   -1.22   -180.6  --        --        --     32,470      498,126     (by fan-out estimate)
011  19f7918  140: sign-off    +0.08   0.00    +0.071    0         0      32,463      621,930     +0.47, +0.43 with fill
012  814d0d1  140: sign-off    +0.13   0.00    +0.060    0         0      32,463      621,269     +0.51, +0.48 with fill
013  61a0c81  1.2 release      +0.13   0.00    +0.060    0         1      32,463      621,269     +0.51, +0.48 with fill
014  cb4760c  1.3 ECO, 115      +1.49   0.00    +0.075    --        0      32,244      635,421     +1.52, +1.49 with fill
014  cb4760c  1.3 ECO, 140      +0.13   0.00    +0.063    --        0      32,510      634,966     +0.51, +0.48 with fill
015  40cb23c  1.3 release      +1.49   0.00    +0.075    --        1      32,244      635,421     +1.52, +1.49 with fill
015  40cb23c  1.3 release 140  +0.13   0.00    +0.063    --        1      32,510      634,966     +0.51, +0.48 with fill
016  9ed48a0  1.4 ECO, 115      +1.41   0.00    +0.068    --        0      32,345      635,421     +1.52, +1.49 with fill
016  9ed48a0  1.4 ECO, 140      +0.10   0.00    +0.058    --        0      32,413      634,966     +0.51, +0.48 with fill
017  a61b533  1.4 release      +1.49   0.00    +0.075    --        1      32,345      635,421     +1.52, +1.49 with fill
017  a61b533  1.4 release 140  +0.13   0.00    +0.062    --        1      32,413      634,966     +0.51, +0.48 with fill
018  14ce789  1.4 ECO, 115      +1.41   0.00    +0.068    --        0      32,345      635,421     --
019  d213be3  1.4 release      +1.49   0.00    +0.075    --        1      32,345      635,421     +1.52, +1.49 with fill
019  d213be3  1.4 release 140  +0.13   0.00    +0.062    --        1      32,413      634,966     +0.51, +0.48 with fill
020  d04cc8a  1.3 release      +1.49   0.00    +0.075    --        1      32,244      635,421     +1.52, +1.49 with fill
020  d04cc8a  1.3 release 140  +0.13   0.00    +0.063    --        1      32,510      634,966     +0.51, +0.48 with fill
021  6f9b17e  1.4 final        +1.49   0.00    +0.075    --        1      32,338      635,421     --
021  6f9b17e  1.4 final 140    +0.13   0.00    +0.062    --        1      32,406      634,966     --
022  adcca6e  1.5 route 115    +0.60   0.00    --        26 gcell  --     32,755      --          (stopped at global route)
022  e2af3e9  1.5 final        +1.10   0.00    +0.060    0         0      32,748      640,868     +1.29, +1.25 with fill
022  e2af3e9  1.5 final 140    +0.10   0.00    +0.066    0         0      32,745      641,419     +0.26, +0.22 with fill
023  9b05eef  1.5 115, joint   +1.14   0.00    +0.060    0         0      32,748      640,120     +1.29 (Liberty check failed)
023  9b05eef  1.5 final 140    +0.02   0.00    +0.051    0         0      32,745      642,049     +0.45, +0.41 with fill
023  7b19de5  1.5 final again  +1.10   0.00    +0.060    0         0      32,748      640,868     +1.29, +1.25 with fill
===  =======  ===============  ======  ======  ========  ========  =====  ==========  ==========  ========================

Records
-------

* ``001-synthesis.rst``: first synthesis, cell count by unit, and the seed
  table size.
* ``002-placement.rst``: first placement on the designed floorplan.
* ``003-routed-signoff.rst``: clock trees, routing, GDS and the first whole
  sign-off, from a clean checkout.
* ``004-final-signoff.rst``: the whole sign-off of the final commit, with the
  drop fed at the modelled TopMetal2 crossings.
* ``005-closure.rst``: the outline in the locked limits, global routing
  without overflow, the hold ECO, the mutant survivors one by one, and the
  whole sign-off from a clean checkout, which passes. ``005-paths.txt`` holds
  its worst paths, the loop and every result-stream port's slack, written by
  ``scripts/paths_excerpt.py``.
* ``006-final-signoff.rst``: the whole sign-off of the final commit, which
  passes with the figures of run 005, the strict antenna deck, the
  equivalence of the final netlist, and the density report of the unfilled
  block.
* ``007-release.rst``: release 1.0, ``make release`` from a clean checkout,
  with the sign-off and release verdicts, the planted faults and the
  hand-off views.
* ``008-release-1.1.rst``: the ECO of release 1.1 on the 1.0 database
  (input diodes, decap cells, metal and Activ fill), its first whole
  sign-off in the working tree (run 008, which timed the hand-off views of
  1.0 by mistake) and ``make release`` from a clean checkout (run 009):
  densities, antenna ratios and timing before and after the fill, the
  frozen check, and the verdicts. ``009-signoff-excerpt.txt``,
  ``009-paths.txt`` and ``009-fill-timing.txt`` hold its reports.

* ``010-grade-synthesis.rst``: the first synthesis of the 140 MHz grade at
  7.14 ns, its cell count, and why the grade takes the 1.1 outline.
* ``011-grade-first-layout.rst``: the grade's first layout, stage by
  stage, the slack by path class against release 1.1, and its first whole
  sign-off (port buffers, the planted scan fault).
* ``012-grade-signoff.rst``: the grade with output buffers, whose routed
  configuration passes and whose filled one is open only on TM2.c; the
  fill's timing by the flow's extraction. ``012-paths.txt`` holds the
  sign-off's worst paths, the loop and every result-stream port.

* ``013-release-1.2.rst``: release 1.2, ``make release`` from a clean
  checkout, with the verdicts of all four configurations, the release bars
  of the grade, and the hashes of the rebuilt layouts.
  ``013-signoff-excerpt.txt`` holds the check lines of each whole run and
  ``013-paths-fill.txt`` the worst paths of the filled grade.

* ``014-release-1.3-eco.rst``: the ECO of release 1.3 on both grades'
  release databases: cells added, removed and moved, nets rerouted, the
  goals and how they were set, timing, power and drop against the
  releases, the scan chain lengths, the own checks and the released bench
  on the patched RTL. ``014-path-classes.txt`` holds the path classes
  before and after, for both grades routed and filled, and
  ``014-signoff-excerpt.txt`` the check lines of the four whole runs.

* ``016-release-1.4-eco.rst``: the metal-only ECO of release 1.4 on both
  grades, routed and filled: the base and its hashes, the mapping's nets,
  the changes that the stage took, nets routed, layers changed, timing
  against release 1.3. ``016-path-classes.txt`` holds the path classes.

* ``017-release-1.4.rst``: release 1.4, ``make release`` from a clean
  checkout, with the verdicts, the open ``tool:`` rows, the GDS comparison,
  the release bars and the hashes. ``017-signoff-excerpt.txt`` holds the
  check lines of the runs.

* ``018-release-1.4-masks.rst``: the 115 MHz release 1.4 layouts made
  again with the cut at the pin, so that Via3 and Metal4 keep their masks:
  the cut report, the passes, timing against run 016, the GDS comparison
  of all four layouts, the drc, antenna, routing and frozen checks of the
  new layouts, the ``tool:`` rows tried again, and the 140 MHz release
  bars.

* ``019-release-1.4.rst``: release 1.4, ``make release`` from a clean
  checkout of ``d213be3``, with the verdicts, the figures against release
  1.3, the own checks, the release bars, the hashes of releases 1.0 to 1.4
  and CI. ``019-signoff-excerpt.txt`` holds the check lines of the runs and
  ``019-path-classes.txt`` the path classes of releases 1.3 and 1.4.

* ``021-steady-power.rst``: the power of the four release 1.4
  configurations with rows streaming (rows 1 to 5 of the workload), against
  the whole-run average, figure by figure; the SRAM share counted from the
  accesses against the sign-off's, the supply configurations and their
  drop; power by unit and kind; levers for a later power release; and the
  ``nets_rerouted`` goal of the filled layouts with the bound that counts
  the fill. ``021-signoff-excerpt.txt`` holds the check lines,
  ``021-sram-energy-GRADE.txt`` and ``021-power-by-unit-GRADE.txt`` the
  outputs of ``scripts/sram_energy.py`` and ``scripts/power_by_unit.py``.

* ``023-sram-taps.rst``: the 140 MHz grade of release 1.5 laid out again
  with its SRAM clock taps assigned jointly, the blockage on a crowded
  gcell, the 115 MHz layout that the joint assignment moved and whose
  Liberty check failed, the SRAM leads, the sign-offs and release bars of
  the 140 MHz grade, and its supply figure. ``023-signoff-excerpt.txt``
  holds the check lines, ``023-sram-energy-psi140.txt`` and
  ``023-power-by-unit-psi140.txt`` the power scripts' outputs.

* ``022-release-1.5.rst``: release 1.5, both grades laid out afresh: the
  two RTL faults, their tests and the mutant that asked for a better one;
  the layout runs and the four flow changes they led to; the whole
  sign-offs, the 140 MHz grade's SRAM clock lead, the release bars of the
  115 MHz grade, the power at the supply figure, and an interrupted run.
  ``022-signoff-excerpt.txt`` holds the check lines,
  ``022-sram-energy-GRADE.txt`` and ``022-power-by-unit-GRADE.txt`` the
  power scripts' outputs.

* ``020-release-bars.rst``: the release bar of ``psi140_eco2_fill`` that
  run 019 left unfinished, the ``tool:`` rows tried again, and ``make
  release-1.3`` run whole on ``d04cc8a``, with its verdicts, bars, hashes
  and figures against run 015, and CI. ``020-signoff-excerpt.txt`` holds
  the check lines.

* ``015-release-1.3.rst``: release 1.3, ``make release`` from a clean
  checkout, with the verdicts and release bars of the four ECO
  configurations and the hashes of the rebuilt 1.x layouts.
  ``015-signoff-excerpt.txt`` holds the check lines of each whole run and
  of each release bar run.

Rows 010 to 013 are the 140 MHz grade at 7.14 ns; their cell area is that
of synthesis without the SRAMs in row 010 and the sign-off's placed area
after. In rows 008, 009 and 013 the WNS and hold are the sign-off's, whose extraction
does not see the fill; the loop slack is the flow's, with the fill. DRC
counts the kit's TM2.c, the chip top's layer. Rows 014 are the routed
ECO layouts of the two grades at 8.70 and 7.14 ns; their cells are those
of the patched RTL's synthesis, their area the sign-off's placed area
with the 799 spare cells, and the ECO routes only changed nets, so it has
no global routing overflow figure of its own. Rows 015 repeat them from a
clean checkout; their DRC counts TM2.c of the filled layouts. Rows 016 are
the release 1.4 ECO layouts with the flow's extraction (no cell changes, so
the area is that of release 1.3, and the cells are those of the 1.4 RTL's
synthesis, the equivalence reference); rows 017 are the sign-off's. Row
018 is the 115 MHz layout made again with the cut at the pin, with the
flow's extraction; its loop slack was not read in that run. Rows 019 are
the sign-off's on the release commit; their DRC counts TM2.c of the filled
layouts. Rows 020 are ``make release-1.3`` run whole on the records commit
``d04cc8a``, the same figures as rows 015; the same run holds the release
bar of the filled 140 MHz release 1.4 layout. Rows 021 are the whole
sign-offs of the release 1.4 layouts with the power window (filled on
``441df2b``, routed on ``6f9b17e``, the same configurations); their cells
are the sign-off's count of the 1.4 RTL's synthesis, their DRC counts TM2.c
of the filled layouts, and the loop slack was not read. Rows 022 are
release 1.5: the first layout of the 115 MHz grade, stopped at global
routing (placement WNS and the congested gcells), and the sign-offs of the
final layouts of both grades, whose DRC of the filled layouts counts TM2.c
alone and whose loop slack is the flow's (``make port-slack``). Rows 023
are the 115 MHz layout with the joint SRAM tap assignment, signed off and
discarded, the 140 MHz grade's final layouts of release 1.5, and the
115 MHz sign-offs again on the layouts of run 022, each with the flow's
loop slack.

``signoff.csv`` holds the main figures of run 022 for ``psi`` and
``psi_fill`` and of run 023 for ``psi140`` and ``psi140_fill`` (release 1.5), of run 014 for
the four release 1.3 configurations, and of run 017 for the four release
1.4 configurations (the 115 MHz rows again from run 019, whose layouts they
are, and ``power_mw`` of all four from run 021, over the window of rows 1
to 5), written by the sign-off command's ``--record``. The check ``record`` holds later
runs to them. ``release-1.x.sha256`` holds the SHA-256 of the 1.0 final DEF
and the 1.1 filled DEF as built from the release commits (runs 007 and
009), of the 1.2 routed and filled DEFs (run 013) and of the four 1.3 DEFs
(run 016, from a clean build of ``40cb23c``); ``make release``
compares the rebuilt ones with it, and the ECO stage checks its grade's
routed release DEF against it before it starts. ``release-1.4.sha256``
holds the four release 1.4 DEFs as ``sha256sum`` wrote them from the
layouts of run 018; the release 1.4 ``make release`` at ``d213be3``
compares both lists. ``release-1.5.sha256`` holds the four release 1.5
DEFs, the 115 MHz ones of run 022 and the 140 MHz ones of run 023, and the
current ``make release`` compares them.
