Run 023: the SRAM clock taps of the 140 MHz grade
=================================================

Run 022 left the 140 MHz grade of release 1.5 at ``SIGNOFF OPEN``: the
clock pin of ``u_linebuf.u_sram2`` led the mean of its 48 read registers by
0.510 ns at the slow corner, where ``flow/psi140.tcl`` asks for 0.6 ns and
``make clock-report`` allows 0.05 ns less. This run mends the clock tree
stage, lays the 140 MHz grade out again and signs both of its
configurations off. The 115 MHz grade keeps its layouts of run 022.

Cause and fix
-------------

The tree stage hangs each SRAM's clock buffer on a net of the tree that
serves no other SRAM, choosing the net and buffer size whose arrival comes
nearest the SRAM's target. It took the SRAMs one after the other.
``u_sram1`` came first and took ``clknet_4_0__f_clk``, the only net near
``u_sram2`` early enough for it, and ``u_sram2`` was left with
``clknet_5_1__f_clk``: 1.371 ns for a target of 1.290 ns with the largest
buffer.

The stage now measures, for every SRAM, the sixteen nets nearest its target
with each buffer size, and in the 140 MHz grade assigns the nets of all
seven SRAMs together (``6d84a4a``): the assignment whose worst cost is
least, and among those the one with the least total, where an early
arrival counts half since it only takes from the SRAM inputs' setup. The
measurement and assignment run twice, the second time with every SRAM
hung. ``u_sram2`` now takes ``clknet_4_0__f_clk`` and ``u_sram1``
``clknet_leaf_8_clk``:

::

    sram                                  readers target_ns arrival_ns tap                          buffer
    u_integrator.u_previous_row.u_macro       128    1.282    1.302 clknet_leaf_9_clk            sg13g2_buf_8
    u_linebuf.u_sram0.u_macro                  48    1.286    1.289 clknet_4_1_0_clk             sg13g2_buf_8
    u_linebuf.u_sram1.u_macro                  48    1.289    1.291 clknet_leaf_8_clk            sg13g2_buf_8
    u_linebuf.u_sram2.u_macro                  48    1.290    1.242 clknet_4_0__f_clk            sg13g2_buf_4
    u_linebuf.u_sram3.u_macro                  48    1.298    1.340 clknet_leaf_1_clk            sg13g2_buf_8
    u_linebuf.u_sram4.u_macro                  48    1.277    1.299 clknet_4_2_0_clk             sg13g2_buf_8
    u_linebuf.u_sram5.u_macro                  48    1.283    1.195 clknet_3_1__f_clk            sg13g2_buf_4

The new taps moved the placement enough that global routing ended with one
gcell over capacity by one track after both spread rounds, under the
TopMetal1 strap at x = 931 um between the south and middle tiers. Its six
nets all had pins on cells placed under the strap, whose via stacks leave
five vertical tracks in that gcell; padding the cells around it did not move
them out. A crowded gcell now also gets a placement blockage until the last
spread round (``2501c91``), and the grade routes after two rounds with no
congested gcell and no router violation. The 115 MHz grade routes without
congestion at the first try, so this step does not touch it.

The joint assignment was first run in both grades. It moved the 115 MHz
layout too, and that layout failed its own Liberty check: the fast model's
``ring_clk`` minimum period is 1.578 ns, the design's 1.557 ns, 21 ps over
the 16 ps allowed. The timer's period is set by the clock gating check of
``u_ring_node.u_applied_gate``, whose clock pin sits at the root of the
``ring_clk`` tree; which path sets the model's was not found. With the
check failing on the clean layout, the sign-off failed the planted fault
``liberty_setup_moved`` on ``psi`` and ``psi_fill``. The 115 MHz grade
already met its lead taken in turn (0.268 ns at least, against 0.3 ns less
0.05 ns), so ``flow/settings.tcl`` keeps that assignment for it and
``flow/psi140.tcl`` sets the joint one. Both 115 MHz DEFs then rebuild
equal to ``runs/release-1.5.sha256`` of run 022.

SRAM clock lead
---------------

``make GRADE=psi140 clock-report``, slow corner, lead of each SRAM clock
pin ahead of the mean of its read registers:

======================  =============  =======  ===============
SRAM                    run 022        run 023  run 023, filled
======================  =============  =======  ===============
``u_previous_row``      0.581 or more  0.577    0.584
``u_sram0``             0.581 or more  0.696    0.711
``u_sram1``             0.581 or more  0.684    0.698
``u_sram2``             0.510          0.608    0.625
``u_sram3``             0.581 or more  0.616    0.622
``u_sram4``             0.581 or more  0.600    0.611
``u_sram5``             0.581 or more  0.828    0.842
======================  =============  =======  ===============

Run 022's record gives only ``u_sram2`` and the least of the others. The
check passes on both layouts. ``u_sram5`` leads by 0.23 ns more than asked,
its nearest choices being that early net or a late one. No path into it is
among the five worst setup paths of the sign-off, the last of which has
+0.298 ns. The worst SRAM read path now ends at ``u_sram4``'s readers with
+0.297 ns, against +0.206 ns at ``u_sram2`` in run 022.

The sign-offs
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on the working tree of
``9b05eef`` (15 cores, two runs at a time, from 00:48), with the joint
assignment in both grades:

::

    psi-routed: SIGNOFF FAIL psi (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    psi-fill: SIGNOFF FAIL psi_fill (not signed off): 29 passed; failed: faults; open: drc; not applicable: rebuilt, levels, record
    psi140-routed: SIGNOFF PASS psi140: 31 passed; not applicable: rebuilt, levels, record; own checks passed
    psi140-fill: SIGNOFF OPEN psi140_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record; own checks passed

The two 115 MHz runs are those of the discarded layout above; their rows in
``runs/signoff.csv`` were put back to run 022's. The 140 MHz layouts are the
same with the committed setting (``6d84a4a``): both DEFs rebuild byte for
byte, and their hashes replace those of run 022 in
``runs/release-1.5.sha256``. ``psi140_fill`` is open only on ``drc``
``rule/TM2.c``, which the chip top's TopMetal2 fills.

=========================  ==========  ===============  ==========  ===============
figure                     ``psi140``  ``psi140_fill``  run 022     run 022, filled
=========================  ==========  ===============  ==========  ===============
setup, slow (sign-off)     +0.024 ns   +0.024 ns        +0.101 ns   +0.101 ns
setup, slow (flow)         +0.067 ns   +0.048 ns        +0.103 ns   +0.069 ns
hold, fast, shift          +0.051 ns   +0.051 ns        +0.066 ns   +0.066 ns
hold, fast, func           +0.104 ns   +0.104 ns        +0.100 ns   +0.100 ns
integration loop (flow)    +0.45 ns    +0.41 ns         +0.26 ns    +0.22 ns
power over the window      44.90 mW    44.95 mW         44.94 mW    44.99 mW
static IR drop             0.097%      0.091%           0.091%      0.086%
cells of synthesis         32,745      32,745           32,745      32,745
mutants caught             27 of 30    27 of 30         27 of 30    27 of 30
=========================  ==========  ===============  ==========  ===============

The worst setup path is the same as in run 022, ``res_ready`` into the
clock gate ``u_output.u_head_gate``, whose input budget counts from the
mean register arrival. It has +0.024 ns, down from +0.101 ns, and the next
is ``res_ready`` into ``u_output.taken`` with +0.168 ns. In run 022 the tap
buffer of ``u_sram3`` hung on ``clknet_4_4__f_clk``, which lies on the
gate's clock path, and its load held the gate's clock back. Run 022's
layout, rebuilt with the flow of ``d39f991`` to its hash, has the gate's
clock at 1.34 ns and the budget's reference at 2.00 ns in the flow's
timing; the new layout has 1.22 ns and 1.93 ns. The sign-off's extraction
does not see the fill (``fill_extraction``), so its filled figures equal
the routed ones, and the flow's filled setup is +0.048 ns.

The release bars
----------------

``signoff run signoff/CONFIG.toml --release`` on the working tree of
``7b19de5``, the two 140 MHz configurations side by side, gave:

::

    SIGNOFF PASS psi140: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL psi140_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels

``psi140_fill`` fails the bar on ``rule/TM2.c`` alone, the open row that
the chip top's TopMetal2 closes, as ``psi_fill`` does (run 022).

The 115 MHz grade
-----------------

With the committed setting, ``make layouts`` rebuilt both 115 MHz DEFs
equal to their hashes, and its two sign-offs ran again on ``7b19de5``
without ``--record``, so that ``record`` compares them with run 022:

::

    psi-routed: SIGNOFF PASS psi: 31 passed; not applicable: frozen, rebuilt, levels; own checks passed
    psi-fill: SIGNOFF OPEN psi_fill (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels; own checks passed

``record`` passed on both, and the clock report gives the least lead of
0.268 ns (``u_previous_row`` and ``u_sram0``), as in run 022.

Power
-----

The window bench and ``scripts/sram_energy.py`` give the same SRAM
accesses as in run 022 (``SRAM PASS 7 SRAMs, the window holds rows 1 to
5``): 21.18 mW counted against the sign-off's 7.24 mW. So
``signoff/psi140_fill_supply.toml`` keeps its 1.991 mW for each SRAM, and
``signoff run signoff/psi140_fill_supply.toml --only power,ir`` gave:

==============================================  ==========  ==========
figure, 140 MHz, filled                         run 022     run 023
==============================================  ==========  ==========
the sign-off's power over the window            44.99 mW    44.95 mW
SRAM accesses and pins counted in the window    21.18 mW    21.18 mW
supply figure (``psi140_fill_supply``)          58.92 mW    58.88 mW
static drop at the supply figure                0.086%      0.091%
==============================================  ==========  ==========

``make power-window`` and ``make power-by-unit`` ran with ``POWER_SIGNOFF``
pointed at the sign-off folders; their outputs are
``023-sram-energy-psi140.txt`` and ``023-power-by-unit-psi140.txt``. The
115 MHz supply figure of run 022 stands for the unchanged layouts.

CI
--

CI from a clean clone of ``24b7e06`` with an empty environment gave ``25
passed, 0 failed`` in 479 s, alone on the machine. ``make layouts`` on that
commit rebuilt the four DEFs equal to ``runs/release-1.5.sha256``. After the review of the change, a clean clone of ``a519b22`` gave ``25
passed, 0 failed`` in 486 s.

Not run or still open
---------------------

* ``make release`` was not run as one command. Its parts were: the
  sign-offs of the four configurations, the release bars of the 140 MHz
  configurations and the hash check (``make layouts``, then ``sha256sum -c
  runs/release-1.5.sha256``).
* The 115 MHz grade's release bars and supply run were not run again: its
  DEFs equal those of run 022, whose results stand.
* During the 140 MHz sign-offs, the flow's settings were edited for a few
  minutes and put back. A make inside the sign-offs saw the changed inputs
  and rebuilt the 140 MHz floorplan to global routing, with the same
  databases, so the routed and filled layouts that the sign-offs read were
  not rewritten (their DEFs kept their hashes and dates).
* The sparser-strap drops of the integration notes were not run again.
* No LEF of release 1.4 was built, so the abstracts were not compared with
  release 1.4's, as in run 022.
* ``make spare-census`` did not run, since its sites are the release 1.3
  ECO's. A session script on the two new 140 MHz netlists (routed and
  filled) found every spare cell's inputs on its own group's tie nets and
  no output or tie net reaching a cell outside the group (650 cells and
  200 ties); it named both inputs of a copy where one tie net was moved
  to a logic net, and it is not committed. ``make GRADE=psi140
  check-revision`` gave ``REVISION PASS 0x0105`` on both netlists.
* The model writer puts a longer minimum period on ``ring_clk`` than the
  timer finds. At the fast corner it is 21 ps longer in the discarded
  115 MHz layout, 10 ps in the kept one and 2 ps in the 140 MHz one, where
  16 ps is allowed; at the slow corner both 115 MHz layouts have 33 ps,
  where 38 ps is allowed. The Liberty check catches it, and a later
  layout of the 115 MHz grade may meet it again.
* The 140 MHz grade's setup margin at sign-off is +0.024 ns, on the
  ``res_ready`` input budget.
