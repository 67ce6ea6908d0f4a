Run 022: release 1.5, both grades laid out afresh
=================================================

Release 1.5 mends two faults of the release 1.4 RTL and lays both grades
out again from ``rtl/``. The cache of the earlier layouts was gone when the
run began, and the readers' new state (a flag and a 10-bit count for each
of six line SRAMs) and the status word's reset flop are new registers, so
the change was made as a new layout rather than as an ECO on rebuilt 1.4
databases. The patches of releases 1.3 and 1.4 were first folded into the
tree (``50fc6bd``), and their ECO rules left the build.

The faults
----------

A row held by ``res_ready``. Each line SRAM's reader kept the chase state
(words written, line open) of the line now being written into its SRAM.
Once a sixth newer line started in the SRAM of a held row's newest line,
the lane waited for that line's writes while it was open and padded zeros
once it had ended. With seven 9-pixel lines during the stall the row's
results from the first unfetched pixel on were wrong; with six lines of a
new length of 32 the row stopped until another line started. A newer
line's write into an unread word raised no overrun either. The reader now
closes the chase when a line begins in its SRAM during such a row, keeps
the newest line's word count, reads what it still needs and counts a
newer line's write into one of those words as an overrun (``9069db2``).

The status word in a core reset. The load enable of the held status word,
"no request and no acknowledge", was true during the whole core reset,
so the word took {0, 0, 0} at the first edge after ``rst_n`` fell while the
ring side could still capture it on the old request. A flop that sets one
edge after the release now gates the load (``64cdb73``).

Tests, each seen failing on the unmended RTL and passing on the mended one:

* ``psi_linebuf_tb``, a row held over short lines, a new length, a short
  newest line and an overwritten one: ``ERROR cycle 17718: row k=623 x=56
  lane 4: 000, expected e78``, 238 errors, each variant failing on its own.
* case ``held_row`` (run ``stalls``): ``BENCH FAIL result differs from the
  model``, the first wrong result at pixel 80 of the held row.
* ``psi_ring_config_tb``, ``rst_n`` swept over 0 to 418 ns after a line
  start: 40 of 96 steps fail, ``core reset 17.6 ns after a line start:
  status reads 0020 in the reset, 00a0 expected``.

The sign-off's mutant 26 (``chase_closed`` of reader 3 never set) survived
the first ``held_row`` case, whose two holds had their newest line in one
SRAM. Six more rounds of eight short lines put the newest line in each SRAM
in turn, and the mutant is caught (``8460625``): 27 of 30 mutants and 19 of
20 in control logic. The bench allows twelve runs, so ``held_row`` plays in
the run ``stalls``. ``revision`` reads 0x0105 (``886857e``).

The layouts
-----------

The first layout of the 115 MHz grade stopped at global routing with 26
congested gcells in the west column beside the middle tier of SRAMs, up to
12 wires for 10 vertical tracks. The placer had put 527 cells there, most of
them registration logic, in the passage that carries the wires between the
two channels. A soft placement blockage over it (``aad0d3e``) left 334 cells
in the column, and both grades routed with no congested gcell.

The first whole sign-off of the 115 MHz grade was stopped once two faults of
the flow showed. The grade still derived its outline from the cell area of
its synthesis, which for the new RTL gave a die of 2,517.12 x 1,258.74 um,
over the goal of 3,149,850 um2, with the pins placed anew; and its outputs
relied on hold repair for their buffers, which left 13 ``ring_out_data``
pins on their registers (``electrical``, ``port_buffers``). Both grades now
take the die, core and pin order of release 1.1 and buffer every output
(``7bfc3cc``). With the fixed outline one gcell over spare group 0 stayed at
6 wires for 5 tracks after both spread rounds, since a group legalizes into
a tight cluster of 32 tied inputs; one site of padding on each spare cell
cleared it (``4d5d1fd``).

A check of ``electrical`` and ``slack`` alone then found ``ring_rst_n`` of
the 140 MHz grade on a reset register: setup repair at the tree stage had
rebuffered its net. Two fixes at the tree stage moved that grade's
placement enough that global routing ended congested in the south channel:
keeping every pin's net from repair (three gcells, one wire over each, and
the fill stage then could not join a diode to a pin net), and buffering the
pin again after repair (one gcell after two rounds, two after three). The
tree stage now lists the pins whose net meets buffers alone, and the hold
ECO on the routed database gives each one that lost its buffer a new one
(``e2af3e9``): ``port_buffer ring_rst_n`` in the 140 MHz grade, none in the
115 MHz grade, whose layout did not change.

=====================  ===========  ===========  ===========  ===========
figure (flow)          115 MHz      115, filled  140 MHz      140, filled
=====================  ===========  ===========  ===========  ===========
setup, slow corner     +1.019 ns    +1.007 ns    +0.103 ns    +0.069 ns
hold, fast corner      +0.095 ns    +0.099 ns    +0.104 ns    +0.104 ns
integration loop       +1.29 ns     +1.25 ns     +0.26 ns     +0.22 ns
congested gcells       0            --           0            --
router violations      0            0            0            0
spare groups, cells    49, 833      --           50, 850      --
=====================  ===========  ===========  ===========  ===========

The spare groups were not counted by ``make spare-census``, whose sites
come from the release 1.3 ECO. A script run in the session on the four
final netlists found every spare cell's inputs on its own group's tie nets
and no output with a load (833 and 850 cells, no problem; it named the
input on a copy where one was moved to a logic net); it is not committed.
``make check-revision`` gave ``REVISION PASS 0x0105`` on all four final
netlists.

The four DEFs were built again in a clean clone of ``223ad44`` (the CI
clone, ``make GRADE=... layout layout-fill``) and equal those of the
working build byte for byte; ``runs/release-1.5.sha256`` holds them.

The sign-offs
-------------

``make signoff SIGNOFF_FLAGS=--record`` on the working tree of ``e2af3e9``
(15 cores, two runs at a time, from 21:04) gave:

::

    psi-routed: SIGNOFF PASS psi: 30 passed; not applicable: frozen, rebuilt, levels, record; own checks passed
    psi-fill: SIGNOFF OPEN psi_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record; own checks passed
    psi140-routed: SIGNOFF FAIL psi140 (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

The 140 MHz grade's own clock report fails on the clean layout: the clock
pin of ``u_linebuf.u_sram2`` leads the mean of its 48 read registers by
0.510 ns at the slow corner (0.520 ns filled), where ``flow/psi140.tcl``
asks for 0.6 ns and the check allows 0.05 ns less. The tree stage found no
tap near that SRAM early enough: its target was 1.290 ns and it reached
1.371 ns with the largest tap buffer. Every other SRAM leads by 0.581 ns or
more. The planted fault ``sram_lead_short`` needs that check to pass
without the fault, so the command failed it. The lead only serves the
SRAM read paths, and those of ``u_sram2`` meet setup at the sign-off with
+0.206 ns at the slow corner, the second-worst group after a
``res_ready`` path (+0.101 ns). Both stand in ``signoff/pending``
(``sram_clock_lead``, ``psi140*:faults:sram_lead_short``), and the two
140 MHz configurations were run again with the rows in place:

::

    SIGNOFF OPEN psi140 (not signed off): 31 passed; open: faults; not applicable: rebuilt, levels
    SIGNOFF OPEN psi140_fill (not signed off): 29 passed; open: drc, faults; not applicable: rebuilt, levels, record

Of the own checks, only the clock report failed on both 140 MHz layouts, as
above; every other one passed.

One change was tried after the sign-offs and left out. The tap that would
give ``u_sram2`` its lead, ``clknet_4_0__f_clk`` (1.074 ns at its driver,
65 um from the SRAM's clock pin, room for four more loads), already served
``u_sram1``, and the tree stage gives each tap one SRAM. With two SRAMs
allowed on a tap that has room for both, in the 140 MHz grade alone,
``u_sram2`` reached 1.267 ns for its 1.290 ns target, but ``u_sram0`` took
the same tap and ``u_sram1`` was left with a late one (1.396 ns for
1.289 ns), and the clock report then failed on ``u_sram1`` at 0.489 ns.
The change was reverted, and the layouts were built again to their hashes.
Assigning the taps of all SRAMs together, rather than one SRAM after the
other, is the next step.

``--record`` wrote the figures of ``psi``, ``psi_fill``, ``psi140`` (first
run) and ``psi140_fill`` (second run) to ``runs/signoff.csv``; the second
``psi140`` run compared its figures with them and passed ``record``.

The release bars of the 115 MHz configurations, ``signoff run
signoff/CONFIG.toml --release``, gave:

::

    SIGNOFF PASS psi: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL psi_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels

The 140 MHz configurations' release bars were not run, since their open
rows fail a release bar by definition. ``022-signoff-excerpt.txt`` holds
the check lines.

=========================  =========  ============  ==========  ===============
figure (sign-off)          ``psi``    ``psi_fill``  ``psi140``  ``psi140_fill``
=========================  =========  ============  ==========  ===============
setup, slow corner         +1.105 ns  +1.105 ns     +0.101 ns   +0.101 ns
hold, fast, shift          +0.060 ns  +0.060 ns     +0.066 ns   +0.066 ns
hold, fast, func           +0.094 ns  +0.094 ns     +0.100 ns   +0.100 ns
power over the window      36.91 mW   36.96 mW      44.94 mW    44.99 mW
static IR drop (0.5% bar)  0.128%     0.129%        0.091%      0.086%
cells of synthesis         32,748     32,748        32,745      32,745
mutants caught             27 of 30   27 of 30      27 of 30    27 of 30
=========================  =========  ============  ==========  ===============

The filled setup slack is the flow's, since the sign-off's extraction does
not see the fill (``fill_extraction``): +1.007 ns and +0.069 ns. The 115 MHz
configurations' ``ir`` check judged the drop at the block's 0.5%, which
their limits now hold as the 140 MHz limits do.

Power
-----

The window of rows 1 to 5 holds on the new layouts: the window bench gives
the same line and row times as in run 021, and ``scripts/sram_energy.py``
passes (``SRAM PASS 7 SRAMs, the window holds rows 1 to 5``). The SRAM
accesses are those of release 1.4, 5.99 reads and 2.00 writes per four
pixels, so the counted SRAM share and the sign-off's are unchanged:

==============================================  ==========  ==========
figure, filled                                  115 MHz     140 MHz
==============================================  ==========  ==========
the sign-off's power over the window            36.96 mW    44.99 mW
its SRAM share                                  5.95 mW     7.24 mW
SRAM accesses and pins counted in the window    17.38 mW    21.18 mW
supply figure (``GRADE_fill_supply``)           48.39 mW    58.92 mW
static drop at the supply figure                0.129%      0.086%
==============================================  ==========  ==========

The drop at 115 MHz rose from 0.077% on release 1.4 to 0.129%, still a
quarter of the block's 0.5%. The supply runs used ``make power-window`` and
``make power-by-unit`` with ``POWER_SIGNOFF`` pointed at the whole
sign-offs' folders, and ``signoff run signoff/GRADE_fill_supply.toml
--only power,ir``; their outputs are ``022-sram-energy-*.txt`` and
``022-power-by-unit-*.txt``.

An interruption
---------------

At 22:02 a dry run of ``make release`` (``make -n``) ran the lines of its
recipes that call make, and so started a second set of whole sign-offs
into the same folders and logs. It was stopped at 22:35. The first runs of
``psi`` and ``psi_fill`` had ended with their verdicts, records and own
checks, but their report folders and logs, and those of the 140 MHz
configurations, were overwritten. The 140 MHz configurations were run
again whole, and the 115 MHz configurations' check lines come from their
release bars.

CI
--

CI from a clean clone of ``e4b02ee`` with an empty environment gave ``25
passed, 0 failed`` in 386 s, alone on the machine, and again on
``918cd71``, after the review of the change, in 374 s. An earlier run on
``223ad44`` failed the revision check's self-test (24 passed, 1 failed),
whose netlists give 0x0103 while the release moved to 0x0105; the
self-test now expects its netlists' own value (``46e37fc``).

Not run or still open
---------------------

* The release bars of ``psi140`` and ``psi140_fill`` were not run: their
  open rows fail a bar by definition.
* The sparser-strap drops of the integration notes were not run again on
  the new layouts; they are scaled there.
* No LEF of release 1.4 was built in this session, so the new abstracts
  were not compared with release 1.4's. The outline, pins and pin order
  come from the same committed settings and ``doc/pin_order.txt``, and the
  140 MHz grade's ``frozen`` check holds its pins, pin order and outline to
  the filled 115 MHz layout.
* ``psi140`` is not signed off: the SRAM clock lead of ``u_sram2`` is short
  of the flow's own target, and the planted fault of that check cannot be
  shown (``signoff/pending``).
