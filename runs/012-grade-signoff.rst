Run 012: the 140 MHz grade signed off
=====================================

The grade's layout with an output buffer at each result-stream pin
(commit ``c3de3e0``), then the whole sign-off of both configurations in
the working tree of commit ``814d0d1``, recorded with ``--record``: first
``psi140``, then ``psi140_fill``, whose first two attempts were stopped in
their planted faults (see below). The RTL, floorplan, grid and clock structure
are those of run 011.

Verdicts:

::

    SIGNOFF PASS psi140: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF FAIL psi140_fill (not signed off): 29 passed; failed: faults; open: drc; not applicable: rebuilt, levels, record

Every check of ``psi140_fill`` passed but the planted faults, which could
not run (below), and TM2.c, the TopMetal2 density (0% against 25%), the
chip top's layer, which is open as in release 1.1. With the faults'
inputs mended, ``--only faults`` passed on both configurations (10 of 10
on ``psi140_fill``, 9 of 9 on ``psi140``, commit ``61a0c81``). The whole
verdicts of that commit are those of run 013.

Every own check passed on both layouts, run as make targets beside the
sign-offs: scan shift through all nine chains, the four-state reset
check, SRAM supply, port and loop slack, the clock report with the SRAM
lead, the hand-off views with the Liberty check and its self-test, the
equivalence of the final netlist, the strict antenna deck, and on the
filled layout the antenna margins and the density report. The floorplan
and pin check ran on the placed grade (``make GRADE=psi140 ci-flow``),
whose placement the output buffers do not touch. The whole ``psi140`` run
caught all eight of its planted faults; the equivalence fault was added
while it was under way. Those of ``psi140_fill`` were caught only in the
``--only faults`` rerun.

Figures
-------

==================================  ==============  ==============
figure (sign-off)                   psi140          psi140_fill
==================================  ==============  ==============
setup, func, slow                   +0.132 ns       +0.132 ns
hold, func, fast                    +0.068 ns       +0.068 ns
hold, shift, fast                   +0.060 ns       +0.060 ns
setup, shift, slow                  +5.558 ns       +5.558 ns
port registers from the mean        113 ps          113 ps
clock skew                          211 ps          211 ps
power at the workload               31.70 mW        31.75 mW
static drop                         0.081%          0.076%
wire capacitance, slow              317.25 pF       317.15 pF
placed cells                        38,197          --
router violations                   0               0
==================================  ==============  ==============

The worst setup path is ``res_ready`` to the enable of the head register's
clock gate. The gate's clock pin arrives 0.69 ns before the mean register
arrival that the port delay counts from, so the 1.49 ns inside the block
shrink to about 0.8 ns for an input buffer, one gate and the latch's
setup (``012-paths.txt``). The loop keeps +0.51 ns.

The two configurations report the same slack and nearly the same wire
capacitance, although the filled layout carries 338,135 fill shapes: the
sign-off's extraction does not see fill (the pending row
``fill_extraction``). The flow's extraction counts the fill, and gives
the filled figures.

Slack by path class
-------------------

Flow extraction with fill (``make GRADE=psi140 FINAL_STAGE=7_fill
path-classes``), setup at the slow corner, against release 1.1 at
115 MHz (run 009) and the first layout of the grade (run 011):

========================  ===============  ===============  ===============
class                     115 MHz (009)    140 MHz (011)    140 MHz (012)
========================  ===============  ===============  ===============
``pix_`` inputs           +3.26            +1.85            +1.70
``res_`` outputs          +1.97            +0.51            +0.41
``res_ready``             +1.51            +0.12            +0.10
integration loop          +1.49            +0.43            +0.48
registration divider b    +1.45            +0.33            +0.15
registration divider c    +1.38            +0.27            +0.29
albedo sum                +1.40            +0.09            +0.07
SRAM read                 +1.50            +0.26            +0.28
SRAM inputs               +4.10            +2.43            +2.62
all paths                 +1.38            +0.09            +0.07
========================  ===============  ===============  ===============

The output buffers cost the result stream 0.1 ns. The other classes moved
by up to 0.18 ns between the two layouts, as placement and repair
redistributed them. The fill took 0.03 to 0.05 ns off the setup classes,
and the flow's worst setup slack went from +0.103 ns without fill to
+0.066 ns with it. Hold at the fast corner stays at +0.10 ns or more on
every class with the fill.

The SRAM inputs keep +2.62 ns of setup with the fill, and +0.27 ns of
hold at the slow corner and +0.10 ns at the fast one, so the larger clock
lead costs them nothing that matters. The flow repairs hold in the
functional mode at both corners; scan shift is not repaired separately,
and its hold is +0.060 ns at the fast corner at sign-off, the block's
least.

Frozen checks
-------------

``psi140`` compares its pins, pin order and outline with the filled 1.1
layout (``build/psi/7_fill.def``): all equal. ``psi140_fill`` compares
with the routed grade and finds the logic, pins, pin order, outline and
clock tree unchanged and 6 nets rerouted: the five diode nets
(``scan_in[1]``, ``[2]``, ``[3]``, ``[4]`` and ``[8]``) and the fill, which
the check counts under one more name beside the nets. The same accounts
for the seventh net of release 1.1, where a net-by-net comparison of the
two DEFs (wiring as unordered sets of segments, vias and patches) finds
exactly the six diode nets changed, the supplies unchanged, and the
``FILLS`` section new.

What went wrong
---------------

* The first ``psi140_fill`` run spent over 15 minutes in the equivalence
  checker on the clean copy of its new planted fault. The copy lacked the
  checker's hints, so it searched without them against its hour's
  budget. A copy of a project over 3 GB takes only the built files of
  under 1 MB unless a fault names them, and naming the folder was not
  enough (the second attempt also ran without them and was stopped). The
  fault's ``needs`` now name the files (``build/psi140/hints/*``). The
  third attempt, the recorded one, then failed the planted faults of the
  hand-off, the Liberty check and the antenna margins for the same reason
  (``needs`` named ``build/psi140/handoff_7_fill``), and the equivalence
  fault because its script was missing from the working tree for a few
  minutes while it ran. Every ``needs`` of every configuration now names
  files (``.../handoff/*``).
* In one ``--only faults`` run the checker left the netlist of the
  equivalence fault undecided (``INCONCLUSIVE``, exit 2) where the same
  fault had twice given ``NOT-EQUIVALENT``. Either fails the check, so the
  fault now expects the check's failure (``equiv-final] Error``) and not
  one verdict. A fault that swapped two output bits was also left
  undecided, after eight minutes.
* The ``psi140`` rows that its ``--record`` had written into
  ``signoff.csv`` were lost from the working tree by a revert. They were
  written again from that run's ``report.json``, with the same figures and
  format, before ``psi140_fill`` recorded its own.
* The checker's run on a netlist with one gate type swapped (a ``nor2``
  for a ``nand2``) ended undecided after eight minutes, so the planted
  fault swaps the two inputs of the gate that takes ``res_valid`` instead,
  which it reports as not equivalent in about two minutes.
