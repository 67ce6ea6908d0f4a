Releases
========

The imager comes in two speed grades with the same RTL, outline and pins,
115 MHz (``psi``) and 140 MHz (``psi140``). Releases 1.0 and 1.1 are the
115 MHz grade without and with fill, release 1.2 is the 140 MHz grade, and
releases 1.3 and 1.4 are ECOs on the released layouts of both grades, and
release 1.5 is a new layout of both grades. Release 1.5 is the hand-off.
Every release is a commit that ``make`` builds again from a clean checkout
(releases 1.0 to 1.4 at commit ``d213be3``), and the runs named here are
recorded in ``runs/`` (`table of runs <../runs/README.rst>`__).

.. list-table::
   :header-rows: 1
   :widths: 10 8 7 8 37 30

   * - release
     - grade
     - commit
     - run
     - verdict
     - what it is
   * - 1.5 (hand-off of both grades)
     - 115 and 140 MHz
     - 7b19de5
     - 022, 023
     - ``psi``: ``SIGNOFF PASS``, 30 passed (run 022); ``psi140``:
       ``SIGNOFF PASS``, 31 passed (run 023); own checks passed on both.
       ``psi_fill``, ``psi140_fill``: ``SIGNOFF OPEN``, open only ``drc``
       ``rule/TM2.c``. At the release bars ``psi`` and ``psi140`` give
       ``SIGNOFF PASS`` (31 and 32 passed), ``psi_fill`` and
       ``psi140_fill`` ``FAIL`` on TM2.c.
     - a new layout of both grades: a held row read from its own line, the
       status word kept in a core reset, revision 0x0105
   * - 1.4 (hand-off of both grades until 1.5)
     - 115 and 140 MHz
     - d213be3
     - 016, 018, 019, 020, 021
     - ``psi_eco2``, ``psi140_eco2``: ``SIGNOFF OPEN``, 30 passed in run
       019 and 31 in run 021, open only the goals ``cells_added`` and
       ``cells_removed`` (``tool:`` rows). Filled: ``SIGNOFF OPEN``, 29
       passed in run 019, open ``drc`` ``rule/TM2.c`` and the goals with
       ``nets_rerouted``; 30 passed in run 021, with the bound that counts
       the fill, open ``drc`` and the two goals. ``FAIL`` at the release
       bars on those rows (runs 019 and 020).
     - metal-only ECO of 1.3: status bit 8, revision 0x0104, with 12 spare
       cells and three revision pairs, on Via1 to Metal3 alone (a61b533,
       runs 016 and 017, also changed Via3 and Metal4 at 115 MHz)
   * - 1.3 (hand-off of both grades until 1.4)
     - 115 and 140 MHz
     - 40cb23c
     - 014, 015, again in 020
     - ``psi_eco1``, ``psi140_eco1``: ``SIGNOFF PASS``, 32 passed in run 015
       (31 and ``record`` not applicable in run 014, which wrote it), also
       at the release bars. ``psi_eco1_fill``, ``psi140_eco1_fill``:
       ``SIGNOFF OPEN``, open only ``drc`` ``rule/TM2.c``, ``FAIL`` at the
       release bars for that row.
     - ECO of 1.0 and 1.2: height restart, ``revision`` register, spare
       cells, then the fill stage of 1.1
   * - 1.2 (hand-off at 140 MHz)
     - 140 MHz
     - 61a0c81
     - 013
     - ``psi140``: ``SIGNOFF PASS psi140: 32 passed``, also at the release
       bars. ``psi140_fill``: ``SIGNOFF OPEN``, open only ``drc``
       ``rule/TM2.c``, ``FAIL`` at the release bars for that row.
     - the grade, routed, and filled by the ECO stage of 1.1
   * - 1.1 (hand-off at 115 MHz)
     - 115 MHz
     - bfc85f6
     - 009, again in 013
     - ``SIGNOFF OPEN``, open only ``drc`` ``rule/TM2.c``; ``FAIL`` at the
       release bars for that row
     - 1.0 with input diodes, decap cells and fill, by ECO
   * - 1.0
     - 115 MHz
     - 205d09e
     - 007, again in 013
     - ``SIGNOFF PASS psi: 31 passed``, also at the release bars
     - without fill

Release 1.5
-----------

**Release 1.5, both grades, is commit 7b19de5 (runs 022 and 023).** It
changes no rule of the interface. Its RTL reads the rest of a held row's
newest line from that line's SRAM whatever newer line enters it, never
loads the status word during a core reset, and gives ``revision`` 0x0105
(``plan.rst``, "Memories" and "Release 1.5"; ``interface.rst``, "Status
transfer").

The readers' new state and the status word's reset flop are new
registers, so the change could not be made in metal. ``rtl/`` now holds
the changes of releases 1.3 and 1.4 with these, and both grades are laid
out afresh by the main flow. The outline, the pins, their order, the
supply straps, the port budgets and the clocks are those of release 1.1;
every cell and wire is new, so the chip top takes every mask and view
again (``integration.rst``, "Release 1.5"). The placement makes the spare
groups and revision pairs that release 1.3 added by ECO. The ECO patches
of releases 1.3 and 1.4 (``eco/``), their rules (``flow/eco1.mk``,
``flow/eco2.mk``) and scripts stay in the tree and run at commit
``d213be3``. The layout runs changed the flow in four places, each with
its cause in run 022: a soft placement blockage in the west column beside
the middle tier, the die, core and pin order of release 1.1 for the
115 MHz grade too, a buffer on every output, and one site of padding on
each spare cell while it legalizes. A pin that setup repair leaves without
its buffer gets it back in the hold ECO on the routed database.

The 115 MHz layouts are those of run 022, and the 140 MHz layouts those of
run 023, whose clock tree stage assigns the SRAM clock taps of that grade
jointly so that every SRAM gets its 0.6 ns lead (``plan.rst``, "SRAM clock
lead"), and whose global routing clears a crowded gcell of its cells with a
placement blockage (``plan.rst``, "Routing"). A top that took the 140 MHz
views of commit ``fee21d6`` takes them again; the 115 MHz views are
unchanged. ``runs/release-1.5.sha256`` holds the four DEFs.

``psi`` is ``SIGNOFF PASS psi: 30 passed`` (run 022) and ``psi140``
``SIGNOFF PASS psi140: 31 passed`` (run 023), each with every own check
passing. ``psi_fill`` and ``psi140_fill`` are ``SIGNOFF OPEN``, open only
``drc`` ``rule/TM2.c``. At the release bars ``psi`` gives ``SIGNOFF PASS
psi: 31 passed`` and ``psi140`` ``SIGNOFF PASS psi140: 32 passed``;
``psi_fill`` and ``psi140_fill`` give ``FAIL`` on ``drc`` (TM2.c) alone.

.. list-table::
   :header-rows: 1
   :widths: 16 18 24 22 20

   * - target
     - specification
     - 115 MHz (``psi``, ``psi_fill``)
     - 140 MHz (``psi140``, ``psi140_fill``)
     - source
   * - throughput, 2,048-pixel lines
     - at most 2,100 cycles
     - 2,076 cycles
     - 2,076 cycles
     - sign-off bench
   * - size
     - about 32,000 cells, at most 64,000
     - 32,748 cells
     - 32,745 cells
     - sign-off size
   * - outline and pins
     - 2:1 at 53%, at most 3,149,850 um2; the slot of release 1.1
     - 2,509.92 x 1,254.96 um, pins from ``doc/pin_order.txt``
     - the same, ``frozen`` against the filled 115 MHz layout
     - sign-off goals, frozen
   * - setup, slow corner
     - met
     - +1.105 ns; filled +1.007 ns (flow)
     - +0.024 ns; filled +0.048 ns (flow)
     - sign-off, flow
   * - hold, fast corner, both modes
     - met
     - +0.060 ns shift, +0.094 ns func
     - +0.051 ns shift, +0.104 ns func
     - sign-off
   * - integration loop, no exception
     - met
     - +1.29 ns, filled +1.25 ns
     - +0.45 ns, filled +0.41 ns
     - ``make port-slack``
   * - revision register
     - 0x0105
     - ``REVISION PASS 0x0105``
     - the same
     - ``make check-revision``
   * - final netlists against the RTL
     - equivalent
     - equivalent, routed and filled (``scan_en`` at 0)
     - the same
     - sign-off equiv, ``make equiv-final``
   * - bench, mutants, coverage
     - bit-exact, the sign-off's bars
     - 12 runs pass on RTL and final netlists; 27 of 30 mutants, 19 of 20 in control; lines 100%
     - the same
     - sign-off
   * - locked bench on the RTL
     - recorded
     - 11 of 12 pass; ``ring`` fails only on address 14 reading 0x0105
     - (same RTL)
     - ``make released-bench``
   * - scan
     - every chain, lengths recorded
     - 9 chains, 4,737 flops, chain 8 (``ring_clk``) 388
     - the same
     - ``make scan-sim-final``
   * - spare cells
     - kept for metal changes
     - 49 groups, 833 cells, inputs on their own ties, no load
     - 50 groups, 850 cells, the same
     - ``build/GRADE/3_place_spares.txt``
   * - SRAM clock lead
     - 0.6 ns at 140 MHz, 0.55 ns at least
     - (none asked)
     - 0.577 ns or more, filled 0.584 ns or more
     - ``make clock-report``
   * - supply power, rows streaming (rows 1 to 5 of the workload)
     - given to the top with breakdown and drop
     - 48.4 mW filled with the SRAM accesses counted; the sign-off alone 36.9 mW, filled 37.0 mW
     - 58.9 mW filled with the SRAM accesses counted; the sign-off alone 44.9 mW, filled 44.9 mW
     - ``make power``, sign-off
   * - static IR drop
     - the block's 0.5%, judged at 0.5% in both grades
     - 0.128%; 0.129% at the supply figure
     - 0.097%, filled 0.091%; 0.091% at the supply figure
     - sign-off ir
   * - DRC, LVS, antennas
     - clean
     - clean; filled only TM2.c (pending)
     - the same
     - sign-off

Release 1.4
-----------

**Release 1.4, both grades, is commit d213be3 (runs 016, 018, 019 and
020).** It adds status bit 8, *length refused*, set by every apply whose
line length is invalid, and moves ``revision`` to 0x0104
(`interface.rst <interface.rst>`__, `plan.rst <plan.rst>`__, "Release
1.4"). The change reaches both grades' release 1.3 layouts, routed and
filled, in the metal layers alone. No cell is added, removed, moved or
resized, and Via3 and every layer above it stay as they are, so the top
makes again only the masks of Via1, Metal2, Via2 and Metal3.

Each grade's mapping (``eco/mapping_psi.txt``, ``eco/mapping_psi140.txt``)
names the 12 spare cells used (groups 40 and 44), the three revision tie
pairs that swap, and the nets of its 1.3 netlist that they read and
drive. It is checked against that netlist before any run. One stage serves
both grades and both starts (``flow/eco2.tcl``). It cuts a net at a pin
that it gives up below Metal3 where its wire runs on Metal4
(``scripts/def_cut.py``), trims the other nets that give up pins, routes
the new connections on Metal2 and Metal3 in a scratch session with every
other net held, and splices them into the DEF. On the filled start it then
redoes the fill of Metal2 and Metal3 around them. The 1.4 RTL is a second
patch in ``eco/``, synthesized only as the equivalence reference. Runs 016
and 017 (a61b533) made the same change but also changed Via3 and Metal4
in the 115 MHz grade (design review M10). The 140 MHz layouts are byte for
byte the same in both. Later commits change only records, documents, and
two checks that CI runs, the self-test of the cut at the pin and the proof
of a mutant of bit 8.

.. figure:: layout_eco2.png
   :width: 100%
   :alt: Release 1.4 ECO

   The 115 MHz grade around the release 1.4 ECO (run 018), drawn by
   ``flow/eco2_picture.tcl``. It shows the 35 nets that the ECO routed and
   the spare and revision cells that it used (group 40 beside the sticky
   flags, group 44 beside the port register of ``ring_out_data[8]``, and
   the revision pairs of bits 0 to 2).

``make release`` from a clean checkout of d213be3 (run 019) rebuilt the
four release 1.4 DEFs to ``runs/release-1.4.sha256`` and gave
``SIGNOFF OPEN psi_eco2: 30 passed`` and ``SIGNOFF OPEN psi140_eco2: 30
passed``, open only the goals ``cells_added`` and ``cells_removed`` under
``tool:`` rows. It gave ``SIGNOFF OPEN psi_eco2_fill: 29 passed`` and
``SIGNOFF OPEN psi140_eco2_fill: 29 passed``, open ``drc`` (TM2.c) and
those goals with ``nets_rerouted``, which then stood as a ``tool:`` row.
Every other check passed, the planted faults included, and every own check
passed on all four layouts.

**No release 1.4 configuration is signed off.** The release bars fail on
the open rows. In run 019 they gave ``SIGNOFF FAIL psi_eco2: 31 passed;
failed: goals``, ``SIGNOFF FAIL psi_eco2_fill: 30 passed; failed: drc,
goals`` and ``SIGNOFF FAIL psi140_eco2: 31 passed; failed: goals``. The bar
of ``psi140_eco2_fill``, left unfinished there, ran on the same layout in
run 020 and gave ``SIGNOFF FAIL psi140_eco2_fill: 30 passed; failed: drc,
goals``, with all 16 planted faults caught. The release 1.0 to 1.4
layouts rebuilt to their hashes. ``make release-1.3`` ran whole on the
records commit d04cc8a (run 020) and gave release 1.3's verdicts again,
with its eight DEFs of releases 1.0 to 1.3 to their hashes.

The ``nets_rerouted`` goal of the filled configurations failed on its
bound, not on the layout. The sign-off counts the metal fill of the
changed layers as one net named fill, and the bound of runs 019 and 020
held only the nets that the mapping names. After run 020 the filled bound
was corrected to those nets and the fill (36 at 115 MHz, 35 at 140 MHz),
``signoff run --only frozen,goals`` shows the goal passing on both filled layouts
(run 021), and the pending row is gone. The routed bounds stay at 35 and
34.

The power figures below are averages over the whole workload run, which
starts from empty.

.. list-table::
   :header-rows: 1
   :widths: 16 18 24 22 20

   * - target
     - specification
     - 115 MHz (``psi_eco2``)
     - 140 MHz (``psi140_eco2``)
     - source
   * - base
     - release 1.3 as built from 40cb23c
     - four DEFs rebuilt to their hashes, GDS equal layer by layer; the four
       1.4 DEFs rebuilt to ``runs/release-1.4.sha256``
     - the same
     - runs 016, 019
   * - cells added, removed, moved, resized
     - 0
     - 0 in the DEFs; the sign-off counts 3 added and 3 removed (the
       revision swaps, ``tool:`` rows)
     - the same
     - ``scripts/def_changes.py``, sign-off goals
   * - ``nets_rerouted``
     - at most the nets the mapping names; filled, those and the fill as
       one net (since run 021)
     - 35 of 35; filled 36, the 35 and the fill (bound 35 in runs 019 and
       020, 36 in run 021)
     - 34 of 34; filled 35, the 34 and the fill (bound 34 in runs 019 and
       020, 35 in run 021)
     - sign-off goals, runs 019, 021
   * - frozen
     - base layers, pins, pin order, outline, clock tree; Via4, Metal5,
       TopVia1, TopMetal1
     - passed, the clock tree gains only ``spare_40_sdfrbpq_1_b``
     - the same
     - sign-off ``frozen``
   * - masks changed
     - only what the connections need
     - Via1, Metal2, Via2, Metal3, routed and filled (Via3 and Metal4 too in
       run 017); no layer below Metal1, none from Via3 up
     - the same
     - ``make compare-gds``, runs 018, 019
   * - setup, slow corner
     - met
     - +1.493 ns (1.3: +1.493); filled +1.381 ns (flow)
     - +0.131 ns (1.3: +0.131); filled +0.064 ns (flow)
     - sign-off, run 019
   * - hold, fast corner, both modes
     - met
     - +0.075 ns shift, +0.089 ns func (1.3: the same)
     - +0.062 ns shift, +0.065 ns func (1.3: +0.063, +0.065)
     - sign-off, run 019
   * - path classes against release 1.3
     - no loss over 20 ps
     - no class loses anything, routed and filled
     - the same
     - `runs/019-path-classes.txt <../runs/019-path-classes.txt>`__
   * - revision register
     - 0x0104
     - ``REVISION PASS 0x0104``
     - the same
     - ``make check-revision``
   * - final netlists against the 1.4 RTL
     - equivalent
     - equivalent, routed and filled (``scan_en`` at 0)
     - the same
     - sign-off equiv, ``make equiv-final``
   * - patched bench
     - passes, bit-exact, with the new cases
     - 12 runs pass on RTL and final netlists
     - the same
     - sign-off bench and gatesim
   * - mutants, coverage
     - the release's bars
     - 26 of 30, 19 of 20 in control; lines 100%
     - the same
     - sign-off
   * - released bench on the 1.4 RTL
     - recorded
     - 11 of 12 pass; ``ring`` fails only on address 14 reading 0x0104
     - (same RTL)
     - ``make eco2-released-bench``
   * - scan
     - every chain, lengths recorded
     - 9 chains, chain 8 (``ring_clk``) 388 flops
     - 9 chains, chain 8 (``ring_clk``) 388 flops
     - ``make scan-sim-final``
   * - spare cells
     - unmapped use fails
     - 12 used, 787 free of 799
     - the same
     - ``make spare-census``
   * - power, whole workload run (average of a run that starts from empty)
     - recorded against 1.3
     - 25.83 mW (1.3: 25.83), filled 25.88 mW
     - 31.72 mW (1.3: 31.72), filled 31.77 mW
     - sign-off, run 019
   * - supply power, rows streaming (rows 1 to 5 of the workload)
     - given to the top with breakdown and drop
     - 48.3 mW filled with the SRAM accesses counted; the sign-off alone
       36.83 mW, filled 36.88 mW; drop 0.077%
     - 59.3 mW filled with the SRAM accesses counted; the sign-off alone
       45.35 mW, filled 45.40 mW; drop 0.087%
     - ``make power``, run 021
   * - static IR drop
     - the block's 0.5%
     - 0.068%, filled 0.068%
     - 0.081%, filled 0.076%
     - sign-off, run 019
   * - DRC, LVS, antennas
     - clean
     - clean; filled: only TM2.c (pending)
     - the same
     - sign-off

The mapping's nets, the passes, the layers changed and why, and the timing
against release 1.3 are in `runs/016-release-1.4-eco.rst
<../runs/016-release-1.4-eco.rst>`__, the cut at the pin and the masks in
`runs/018-release-1.4-masks.rst <../runs/018-release-1.4-masks.rst>`__,
and the release run in `runs/019-release-1.4.rst
<../runs/019-release-1.4.rst>`__ (that of a61b533 in
`runs/017-release-1.4.rst <../runs/017-release-1.4.rst>`__). The last
release bar and ``make release-1.3`` are in `runs/020-release-bars.rst
<../runs/020-release-bars.rst>`__.

Open and weak points of release 1.4:

* The sign-off counts only connected instances as cells, so the three
  revision tie pairs that swap count as 3 cells added and 3 removed,
  although the DEF holds the same cells in the same places. Both stand as
  ``tool:`` rows in `signoff/pending <../signoff/pending>`__, with the
  stage's own DEF comparison in their place, so the routed configurations
  are ``SIGNOFF OPEN`` and fail the release bars on them.
* The sign-off also counts the redone metal fill of the filled layouts as
  one more rerouted net. In runs 019 and 020 this stood as a ``tool:`` row
  too. The bound was at fault, and since run 021 the filled bound counts
  the fill (36 and 35), so that row is gone.
* The filled configurations are open on TM2.c as before (the chip top's
  TopMetal2).
* Both grades change four masks, Via1, Metal2, Via2 and Metal3 (runs 018
  and 019). Runs 016 and 017 also changed Via3 and Metal4 in the 115 MHz
  grade, where three nets that gave up pins lost wire there. The cut that
  keeps those layers leaves an open stub of 36 um on Metal3 and Metal4 on
  the tie net of spare group 40, which leads to no pin (design review M10).
  The cut script reads polygons of cell pins as their bounding boxes and
  removes whole path elements of the DEF. Where that would not serve it
  refuses and leaves the net to the router.
* The bench cannot make a set and a clear of bit 8 meet in one cycle
  (both come from ring writes), so a mutant in which the clear wins
  survives it. ``make eco2-mutant-equivalence`` proves that mutant
  equivalent to the 1.4 ring node, and sees the proof fail once the two
  writes are made to overlap. Nor can the bench see a core reset disarm a
  restart at the disarm itself, which only the unit test of ``psi_config``
  shows (design review M9).

Release 1.3
-----------

**Release 1.3, both grades, is commit 40cb23c (runs 014 and 015).** It is
an ECO on the routed release database of each grade (1.0 at 115 MHz, 1.2
at 140 MHz), each rebuilt and checked against its hash first. It adds the
height restart (``control`` bit 1 with an accepted apply) and the
``revision`` register at address 14, which reads 0x0103
(`interface.rst <interface.rst>`__, `plan.rst <plan.rst>`__, "Release
1.3"). The change to the RTL, model, bench and unit tests is a patch in
``eco/``, which ``make`` applies to a copy, so the released design stays as
it was and releases 1.0 to 1.2 still rebuild byte for byte.

One scripted stage serves both grades. It synthesizes the patched RTL,
copies the fan-in cones of the changed and new registers into the database
by register name, sweeps the gates left without load, and places the new
cells and 47 spare groups in free space without moving any other cell. It
then stitches the two new flops into chains of their clocks, reroutes what
changed, checks hold in both modes, and runs the fill stage of release
1.1.

.. figure:: layout_eco1.png
   :width: 100%
   :alt: Release 1.3 ECO

   The 140 MHz grade after the release 1.3 ECO (run 014), drawn by
   ``flow/eco1_picture.tcl``. The 47 spare groups are in green, the 32
   revision tie cells in yellow and the ECO's new cells in cyan. Most of
   the new cells stand beside the ring node's read register at the east
   end of the channel below the first SRAM tier, the rest beside the line
   buffer's descriptors further west. The 115 MHz grade has its spare
   groups at the same sites.

``make release`` from a clean checkout of 40cb23c (run 015) gave ``SIGNOFF
PASS psi_eco1: 32 passed`` and ``SIGNOFF PASS psi140_eco1: 32 passed`` in
the whole runs and again at the release bars, and every own check passed on
both. **The routed ECO layouts of both grades are signed off.** The filled
configurations, whose views are the hand-off, gave ``SIGNOFF OPEN
psi_eco1_fill`` and ``SIGNOFF OPEN psi140_eco1_fill``, 31 passed, open only
``drc`` on TM2.c, the TopMetal2 density of the chip top's layer, as in
releases 1.1 and 1.2. Their release bars fail on that row alone, so **the
filled hand-off is not signed off by the release bars while that row
stands**. Every own check passed on them. The same run rebuilt the 1.0, 1.1
and 1.2 layouts and matched their hashes. The commits after 40cb23c change
only records, documents, tool log excerpts and a pending row
(``spare_pitch``) that matches no sign-off check. The figures below are
those of run 014, which run 015 matched within the record's 2%. The power
figures are averages over the whole workload run, which starts from empty.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - target
     - specification
     - 115 MHz (``psi_eco1``)
     - 140 MHz (``psi140_eco1``)
     - source
   * - setup, slow corner
     - met
     - +1.493 ns (release 1.0: +1.493); filled +1.381 ns (flow)
     - +0.131 ns (1.2: +0.132); filled +0.064 ns (flow)
     - sign-off, run 014
   * - hold, fast corner, both modes
     - met
     - +0.075 ns shift, +0.089 ns func
     - +0.063 ns shift, +0.065 ns func
     - sign-off, run 014
   * - loop at the slow corner
     - met, no exception
     - +1.519 ns, +1.488 ns filled (unchanged)
     - +0.511 ns, +0.483 ns filled (unchanged)
     - ``make GRADE=… FINAL_STAGE=8_eco1 path-classes``
   * - path classes against the release
     - no loss over 20 ps
     - worst loss 2 ps (divider c)
     - worst loss 6 ps (albedo sum, routed)
     - `runs/014-path-classes.txt <../runs/014-path-classes.txt>`__
   * - ``cells_moved``
     - 0
     - 0
     - 0
     - sign-off goals
   * - ``cells_removed``
     - at most the swept cells
     - 213 (bound 213)
     - 208 (bound 208)
     - sign-off goals
   * - ``nets_rerouted``
     - at most 3 per net of the patch
     - 1,260 (bound 1,680)
     - 1,246 (bound 1,692)
     - sign-off goals
   * - outline, pins, pin order, abstract
     - unchanged
     - ``[frozen]`` passed; ``LEF SAME`` routed and filled
     - the same
     - sign-off, ``make check-lef``
   * - revision register
     - 0x0103 from 16 tie-cell pairs
     - ``REVISION PASS 0x0103``, 32 cells
     - the same
     - ``make check-revision``
   * - spare cells
     - about 40 groups of about 14 at about 250 um
     - 47 groups of 17 at 185 um, 799 cells, same sites in both grades
     - the same
     - `plan.rst <plan.rst>`__, design review E6, E7
   * - final netlists against the patched RTL
     - equivalent
     - equivalent, routed and filled (``scan_en`` at 0)
     - the same
     - ``make equiv-final``
   * - patched bench
     - passes, bit-exact
     - 12 runs pass on RTL and final netlist
     - the same
     - sign-off bench and gatesim
   * - mutants, coverage
     - the release's bars
     - 26 of 30, 19 of 20 in control; lines 100%, branches 99.2%
     - the same
     - sign-off
   * - released bench on the patched RTL
     - recorded
     - 11 of 12 runs pass; ``ring`` fails only on address 14 reading 0x0103
     - (same RTL)
     - ``make eco-released-bench``
   * - scan
     - every chain, lengths recorded
     - 9 chains, 4,669 flops, chains 3 and 8 one longer (537, 387)
     - 9 chains, chains 3 and 8 one longer (538, 387)
     - ``make scan-sim-final``
   * - power, whole workload run (average of a run that starts from empty)
     - about 31 mW (140 MHz)
     - 25.83 mW (1.0: 25.82), filled 25.88 mW
     - 31.72 mW (1.2: 31.70), filled 31.77 mW
     - sign-off
   * - static IR drop
     - the block's 0.5%
     - 0.068%, filled 0.068%
     - 0.081%, filled 0.076%
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean; filled: only TM2.c (pending)
     - the same
     - sign-off

The cell and net counts, the goals and how they were set, the timing
against the releases and the scan chain lengths are in
`runs/014-release-1.3-eco.rst <../runs/014-release-1.3-eco.rst>`__, and
the release run in `runs/015-release-1.3.rst
<../runs/015-release-1.3.rst>`__.

Open and weak points of release 1.3:

* The filled configurations are open only on TM2.c, the TopMetal2 density
  of the chip top's layer, as in releases 1.1 and 1.2, so their release
  bars fail on that row (`signoff/pending <../signoff/pending>`__).
* The sign-off's extraction does not see the fill (the ``tool:`` row
  ``fill_extraction``). The flow's extraction stands in for the filled
  slack.
* The spare groups stand on a 185 um grid, since at 250 um only 18 points
  lie over logic. They hold 17 cells with four tie cells, since one tie
  cell for 32 inputs breaks the fanout limit of eight (design review E6,
  E7; pending row ``spare_pitch``).
* The revision cells stand 40 to 210 um south and south-west of the read
  register, where the rows had room.
* The bound on removed cells is the sweep's count of a trial run of the ECO
  stage, so it is exact.
* No bench case makes a restart wait for a free bank in its capture cycle,
  and a core reset that disarms a restart is seen only through the next
  first row.

Release 1.2
-----------

Release 1.3 takes over as the hand-off at 140 MHz. Release 1.2 is its base,
and its figures follow.

.. figure:: layout.png
   :width: 100%
   :alt: Routed layout

   Routed layout of the 140 MHz grade (run 012), drawn by
   ``flow/final_picture.tcl``. The six line SRAMs stand in three tiers in
   the west, the previous-row SRAM upright in the east. The 115 MHz grade
   has the same floorplan. The filled layouts add diodes, decap cells and
   fill, which the picture does not show.

**Release 1.2, the 140 MHz grade, is commit 61a0c81 (run 013).** ``make
release`` from a clean checkout of that commit gave ``SIGNOFF PASS psi140:
32 passed`` for the routed grade, also at the release bars, and every own
check passed on it. The filled grade, ``signoff/psi140_fill.toml``, gave
``SIGNOFF OPEN psi140_fill: 31 passed; open: drc``, and its release bars
fail on that one row, the kit's TopMetal2 density (TM2.c, 0% against 25%).
TopMetal2 belongs to the chip top (specification, Layers), so the block
draws nothing on it (`signoff/pending <../signoff/pending>`__). **The
filled grade, which is the hand-off, is therefore not signed off by the
release bars while that row stands**, as for release 1.1. Every other check
passed on it, with the kit's extra DRC rules in the whole run, and so did
every own check. The same run reproduced releases 1.0 and 1.1 (below).
Release 1.3 leaves the released design as it was (run 015 rebuilt the 1.2
DEFs to their hashes).

The sign-off command's extraction does not see metal fill, so its slack on
a filled layout is that of the layout without fill. This is a ``tool:`` row
of the project's own in `signoff/pending <../signoff/pending>`__. The
flow's extraction, which counts each fill shape as capacitance to ground,
stands in for the filled figures below (``make GRADE=psi140
FINAL_STAGE=7_fill port-slack path-classes``). The power figure is the
average over the whole workload run, which starts from empty.

.. list-table::
   :header-rows: 1
   :widths: 20 18 38 24

   * - target
     - specification
     - release 1.2, 140 MHz
     - source
   * - setup, slow corner, 7.14 ns
     - met
     - +0.132 ns func, +5.56 ns shift (sign-off, no fill seen); +0.066 ns
       with fill (flow)
     - sign-off runs 012 and 013, `runs/012-grade-signoff.rst
       <../runs/012-grade-signoff.rst>`__
   * - hold, fast and slow corner
     - met
     - +0.060 ns (shift, fast), +0.068 ns func at fast, +0.195 ns at slow
       (sign-off); +0.102 ns func at fast with fill (flow)
     - sign-off runs 012 and 013
   * - integration loop, no exception
     - met
     - +0.51 ns, +0.48 ns with fill
     - ``make GRADE=psi140 port-slack``, run 012
   * - result stream, no exception
     - met
     - outputs +0.44 ns worst, ``res_ready`` +0.10 ns (flow); +0.41 and
       +0.10 ns with fill; ``res_ready`` +0.132 ns at sign-off
     - run 012
   * - throughput, 2,048-pixel lines
     - at most 2,100 cycles
     - 2,076 cycles
     - bench ``test=workload`` at 7.14 ns
   * - size
     - about 32,000 cells, at most 64,000
     - 32,463
     - sign-off
   * - outline and pins
     - those of release 1.1
     - equal (``[frozen]`` pins, pin order, outline against the 1.1 layout)
     - sign-off run 012
   * - port registers near the mean clock arrival
     - 300 ps
     - 113 ps worst
     - sign-off
   * - SRAM clock lead
     - about 0.6 ns
     - 0.59 to 0.73 ns at the slow corner (0.59 to 0.74 ns filled)
     - ``make GRADE=psi140 clock-report``, run 013
   * - static IR drop
     - the block's 0.5% of 3%
     - 0.081% routed, 0.076% filled
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean with the kit's extra rules; filled: only TM2.c (pending)
     - sign-off
   * - antenna margin at every input
     - half the kit's ratio left to the top
     - at least 101.8 of 200 without a diode (``rst_n``)
     - ``make GRADE=psi140 FINAL_STAGE=7_fill antenna-margins``
   * - final netlist against the RTL
     - equivalent
     - equivalent (``scan_en`` at 0), routed and filled
     - ``make GRADE=psi140 equiv-final``
   * - global routing
     - no overflow
     - 0 congested gcells, 0 router violations
     - run 012
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 19 of 20
     - sign-off
   * - power, whole workload run (average of a run that starts from empty)
     - about 31 mW
     - 31.7 mW
     - sign-off

Releases 1.1 and 1.0
--------------------

**Release 1.1, the 115 MHz grade (commit bfc85f6, run 009),** was the
hand-off at 115 MHz until release 1.3, with the same open row. Release 1.0
(205d09e, run 007), the base of the 1.3 ECO at 115 MHz, is its unfilled
form. Both rebuild byte for byte from commit 61a0c81. In run 013 the 1.0
final DEF and the 1.1 filled DEF matched the hashes of the release builds
in `runs/release-1.x.sha256 <../runs/release-1.x.sha256>`__, and their
sign-offs gave again ``SIGNOFF PASS psi: 31 passed`` and ``SIGNOFF OPEN
psi_fill: 31 passed; open: drc``, with every own check passed. Their
figures are those of run 009.

.. list-table::
   :header-rows: 1
   :widths: 20 18 38 24

   * - target
     - specification
     - release 1.1, 115 MHz (run 009)
     - source
   * - setup, slow corner, 8.70 ns
     - met
     - +1.493 ns func (sign-off, no fill seen); with fill +1.383 ns func and
       +7.359 ns shift (flow)
     - sign-off, `runs/008-release-1.1.rst <../runs/008-release-1.1.rst>`__
   * - hold, fast and slow corner
     - met
     - +0.078 ns at fast (sign-off, no fill seen); with fill +0.101 ns func
       and +0.071 ns shift at fast, +0.270 ns func at slow (flow)
     - sign-off, `runs/008-release-1.1.rst <../runs/008-release-1.1.rst>`__
   * - integration loop, no exception
     - met
     - +1.49 ns setup at slow with fill (+1.52 ns in 1.0)
     - ``make FINAL_STAGE=7_fill port-slack``
   * - result stream, no exception
     - met
     - outputs +1.97 ns worst, ``res_ready`` +1.51 ns, with fill
     - ``make FINAL_STAGE=7_fill port-slack``
   * - throughput, 2,048-pixel lines
     - at most 2,100 cycles
     - 2,076 cycles
     - bench ``test=workload``
   * - size
     - about 32,000 cells
     - 32,212 at 1,024 seed entries
     - synthesis, sign-off
   * - outline
     - 2:1 at 53%, at most 3,149,850 um2
     - 2,509.92 x 1,254.96 um
     - sign-off goal
   * - port registers near the mean clock arrival
     - 300 ps
     - 58 ps worst
     - ``make FINAL_STAGE=7_fill clock-report``
   * - static IR drop
     - 3% per rail in total, the block's share 0.5%
     - 0.068% (feeds at modelled TopMetal2 straps every 300 um)
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean with the kit's extra rules but TM2.c (pending, the top's
       layer); 0 in the strict antenna reading
     - sign-off, ``make antenna-strict``
   * - density of the kit's deck
     - kit's ranges
     - every layer in range but TopMetal2 (0%, the top's)
     - sign-off, ``make density-report``
   * - antenna margin at every input
     - half the kit's ratio left to the top
     - at least 131 of 200 without a diode, 19,226 of 20,000 with one
     - ``make antenna-margins``
   * - final netlist against the RTL
     - equivalent
     - equivalent (``scan_en`` at 0)
     - ``make equiv-final``
   * - global routing
     - no overflow
     - 0 congested gcells (1.0 route stage; the ECO routed six nets
       incrementally with 0 violations)
     - `runs/005-closure.rst <../runs/005-closure.rst>`__,
       `runs/008-release-1.1.rst <../runs/008-release-1.1.rst>`__
   * - mutants
     - 26 of 30
     - 26 of 30, 19 of 20 in control
     - sign-off

The worst paths, the loop and every result-stream port before and after
the fill are in `runs/009-fill-timing.txt <../runs/009-fill-timing.txt>`__,
and the sign-off's own worst paths in `runs/009-paths.txt
<../runs/009-paths.txt>`__. The per-port slack of release 1.0 is in
`runs/005-paths.txt <../runs/005-paths.txt>`__.

Building a release
------------------

``make release`` builds release 1.5 from a clean checkout. It lays out
both grades, routed and filled, side by side, runs the whole sign-off and
the own checks of the four configurations two at a time, then their
release bars, and compares the four DEFs with ``runs/release-1.5.sha256``.
Releases 1.0 to 1.4 are built at commit ``d213be3``, where ``make
release`` builds release 1.4 and ``make release-1.3`` to ``make
release-1.0`` the earlier ones; their ECO rules (``flow/eco1.mk``,
``flow/eco2.mk``), patches (``eco/``) and scripts stay in the tree, and
the current Makefile leaves them out.

Every target takes ``GRADE=psi140`` for the 140 MHz grade, which builds
into ``build/psi140/``. The default is the 115 MHz grade in
``build/psi/``. The own checks, the hand-off and the reports read the
routed database unless ``FINAL_STAGE=7_fill`` names the filled one. They
then write into folders of their own (``handoff_7_fill/`` and so on).

Both grades read the same constraints, ``constraints/psi_func.sdc`` and
``constraints/psi_shift.sdc``. The core period comes from the global Tcl
variable ``clk_period``, which synthesis and the layout scripts set from
the Makefile's ``CLK_PERIOD`` (8.70 ns or 7.14 ns), and sign-off from the
``vars`` of each mode in ``signoff/GRADE_modes.toml``. A tool that reads
the files without setting it gets 8.70 ns, the period of the 115 MHz
grade.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - what it builds
   * - ``make place``
     - the placed database, ``3_place.odb``
   * - ``make layout``
     - clock trees, routing, the hold ECO, the final routed database, GDS
       and picture
   * - ``make layout-fill``
     - the ECO stage on that database (diodes, decap cells, fill),
       ``7_fill.odb``, and its GDS with fill
   * - ``make signoff-routed``
     - the routed layout, the whole sign-off of ``signoff/GRADE.toml``, the
       own checks on that layout and the timing excerpt
   * - ``make signoff-fill``
     - the same on the filled layout with ``signoff/GRADE_fill.toml``, with
       the antenna margin and density checks
   * - ``make signoff``
     - the layouts of both grades side by side, then the four sign-offs
       two at a time (``SIGNOFF_JOBS``), logs in ``build/signoff/logs/``;
       fails if any fails
   * - ``make release``
     - ``make signoff``, the release bars of the four, and the four DEFs
       against their hashes
   * - ``make check-revision``
     - the 32 revision tie cells and the value they give
   * - ``make released-bench``
     - the locked bench, unchanged, on the RTL, against
       ``tests/released_bench.expected``
   * - ``make path-classes``
     - worst slack by path class (ports, loop, dividers, albedo sum, SRAMs)
       of the final layout
   * - ``make antenna-strict``
     - the kit's antenna deck in its stricter reading on the final GDS (also
       run by the sign-off targets)
   * - ``make density-report``
     - the kit's density deck on the final GDS, a report
   * - ``make liberty-check``
     - the slow and fast timing models against the routed timing
   * - ``make handoff``
     - the views for the chip top (GDS, LEF, netlists, Liberty per corner,
       SPEF, SDC, pin order)
   * - ``make power``
     - the power with rows streaming: the sign-off's power and
       drop of the grade's routed, filled and supply configurations
       (``make power-signoff``), the window bench's rows and SRAM counts
       against them (``make power-window``) and the filled power by unit
       and kind (``make power-by-unit``), into ``build/power/``

Views for the chip top
----------------------

The views for the chip top come from the filled database of the grade
that the top places. Each set holds the GDS with fill and the LEF, the
netlist without and with supplies, Liberty at the slow, typical and fast
corners (each from its own session), SPEF per corner with the fill, the
functional and the scan-shift SDC, and the pin list.

.. list-table::
   :header-rows: 1
   :widths: 8 9 25 33 25

   * - release
     - grade
     - database
     - command
     - folder
   * - 1.5
     - 115 MHz
     - ``build/psi/7_fill.odb``
     - ``make FINAL_STAGE=7_fill handoff``
     - ``build/psi/handoff_7_fill/``
   * - 1.5
     - 140 MHz
     - ``build/psi140/7_fill.odb``
     - ``make GRADE=psi140 FINAL_STAGE=7_fill handoff``
     - ``build/psi140/handoff_7_fill/``
   * - 1.4
     - 115 MHz
     - ``build/psi/11_eco2_fill.odb``
     - ``make GRADE=psi FINAL_STAGE=11_eco2_fill handoff``
     - ``build/psi/handoff_11_eco2_fill/``
   * - 1.4
     - 140 MHz
     - ``build/psi140/11_eco2_fill.odb``
     - ``make GRADE=psi140 FINAL_STAGE=11_eco2_fill handoff``
     - ``build/psi140/handoff_11_eco2_fill/``
   * - 1.3
     - 115 MHz
     - ``build/psi/9_eco1_fill.odb``
     - ``make GRADE=psi FINAL_STAGE=9_eco1_fill handoff``
     - ``build/psi/handoff_9_eco1_fill/``
   * - 1.3
     - 140 MHz
     - ``build/psi140/9_eco1_fill.odb``
     - ``make GRADE=psi140 FINAL_STAGE=9_eco1_fill handoff``
     - ``build/psi140/handoff_9_eco1_fill/``
   * - 1.2
     - 140 MHz
     - ``build/psi140/7_fill.odb``
     - ``make GRADE=psi140 FINAL_STAGE=7_fill handoff``
     - ``build/psi140/handoff_7_fill/``
   * - 1.1
     - 115 MHz
     - ``build/psi/7_fill.odb``
     - ``make FINAL_STAGE=7_fill handoff``
     - ``build/psi/handoff_7_fill/``

The views of releases 1.1 to 1.4 come from the databases named, built at
commit ``d213be3``. From 1.1 and 1.2 to 1.3 the top takes the GDS, both netlists, Liberty,
SPEF and SDC again. The LEF, pins, pin order and supply straps stay the
same, and ``make check-lef`` shows it. From 1.3 to 1.4 it takes the GDS
(new metal masks only), both netlists, Liberty and SPEF again, and the
LEF, pins, base layers and SDC stay (`integration.rst
<integration.rst>`__, "Release 1.4"). From 1.4 to 1.5 it takes every
view and mask again, and the outline, pins, pin order and supply straps
stay (`integration.rst <integration.rst>`__, "Release 1.5"). The views of one grade must not be
mixed with those of the other. The outline, pins and supply straps of the
LEF are the same, but its antenna areas, the netlist, Liberty, SPEF and SDC
are each grade's own. `integration.rst <integration.rst>`__ says what the
top must do with them and what differs between the grades.

Continuous integration
----------------------

``make ci`` is the test command that CI runs. It runs the model's tests,
the unit tests of the RTL, ``signoff run --only
lock,design,bench,coverage,mutants``, the flow through placement with its
checks, the equivalence of the placed netlist with the RTL, and the early
sign-off of the placed DEF. It runs the floorplan, SRAM supply, reset and
scan checks with their self-tests, the self-tests of the strict antenna
count and the antenna margin check, and the exhaustive square-root check
of the undecided mutants.

It runs the locked bench on the RTL against its record (``make
released-bench``), the proof of the status bit 8 mutant with its control
(``make mutant-equivalence-ring``, by Yosys), and the self-tests of the
revision check and of the power scripts. For the 140 MHz grade it runs the
flow through placement with its checks, the equivalence of the placed
netlist, the early sign-off and the floorplan check's self-test. It ends
with a line ``N passed, N failed``. Until release 1.4 it also ran the
checks of the patched copies of releases 1.3 and 1.4, which run at commit
``d213be3``.

Run times
---------

A whole sign-off of one configuration with its own checks took 36 to 59
minutes two at a time and up to 7 GB, with DRC decks beside it. Four at a
time ran out of the machine's 47 GB (run 014).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - run
     - commit
     - time
   * - ``make release`` of release 1.3, clean checkout, 15 cores (run 015)
     - 40cb23c
     - 151 minutes, of which the layouts 4, the four sign-offs with their
       own checks 109 and the release bars 39
   * - ``make ci``, clean clone, empty HOME, beside run 015
     - not named
     - 17 minutes, 27 passed, 0 failed
   * - ``make ci``, clean clone, empty HOME, alone
     - c659fa3
     - 9 minutes (517 s), 27 passed, 0 failed
   * - ``make release`` of release 1.4, clean checkout (run 019)
     - d213be3
     - 17 minutes for the layouts of both grades, releases 1.0 to 1.4,
       about 3 hours (22:50 to 01:53) for the four whole sign-offs with
       their own checks, two at a time, and about an hour (01:53 to 02:57)
       for the first three release bars (run 017: 7 minutes and about 2
       hours 40 minutes for the sign-offs)
   * - release bar of ``psi140_eco2_fill`` (run 020)
     - d04cc8a
     - 82 minutes, 57 of them planting faults, beside ``make release-1.3``
   * - ``make release-1.3``, clean checkout (run 020)
     - d04cc8a
     - 160 minutes
   * - ``make ci``, clean clone, empty environment (run 019)
     - 4d97036
     - 17 minutes (1,008 s) beside the release run, 32 passed, 0 failed
   * - ``make ci``, beside the release bars of ``make release-1.3`` (run
       020)
     - bcd5f7b
     - 22 minutes (1,307 s), two at a time, one failure, which 2fa7f3e
       mended
   * - ``make ci``, alone (run 020)
     - 2fa7f3e
     - 13 minutes (781 s), 33 passed, 0 failed
   * - ``make ci``, alone (run 020)
     - 8fe7375
     - 11 minutes (686 s), 33 passed, 0 failed
   * - ``make power``, both grades one after the other (run 021)
     - ddd7a79
     - about 17 minutes a grade: three power and drop runs, the window
       bench, the two scripts
   * - whole sign-off of the four release 1.4 configurations, two at a
       time (run 021)
     - 441df2b, 6f9b17e
     - about 44 minutes filled, 30 minutes routed
   * - ``make ci``, clean clone, empty environment, beside the two filled
       sign-offs (run 021)
     - ddd7a79
     - 15 minutes (878 s), 34 passed, 0 failed
   * - ``make ci``, clean clone, empty environment, alone (run 021)
     - 11ea64c
     - 13 minutes (799 s), 34 passed, 0 failed
