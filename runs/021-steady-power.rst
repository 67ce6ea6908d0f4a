Run 021: the block's power with rows streaming
===============================================

The power that release 1.4 gave the chip top, 25.88 mW at 115 MHz and
31.77 mW at 140 MHz (filled, run 019), is the sign-off's average over the
whole workload run. That run starts from empty: of its ten lines the first
four give no row, since a row needs lines k-4 to k. This run measures the
four release 1.4 configurations over a window in which rows stream out and
every unit is active, checks the SRAM share against the accesses, and
records the figures that the top needs for its supply. The layouts are
those of release 1.4: the four DEFs in the working build equal
``release-1.4.sha256`` (``sha256sum -c``, four ``OK``), and nothing was
rebuilt, since no input of a layout changed.

The power runs ran on 15 cores from 07:27 to 09:05 on 2026-12-25 with
signoff 1.6d, four threads a run, and the whole sign-offs after them until
10:26. The whole-run figures come from
``signoff run CONFIG --only power,ir`` on the configurations of commit
``fe8dabd``, which had no window, and the windowed ones from ``make
GRADE=psi power`` and ``make GRADE=psi140 power`` on ``ddd7a79``, with
``--record``. The check lines are in ``021-signoff-excerpt.txt``.

The window
----------

The window bench (``tests/power/psi_power_window_tb.sv``) wraps the
patched release 1.4 bench unchanged, runs its workload on the 1.4 RTL at
the grade's period, and prints each line start and each row's first and
last result word at the rising edge that takes it. At both periods the
lines arrive back to back, one every 2,048 cycles, and each row follows
the last in the next cycle, so from the first word of row 0 a word leaves
on every cycle:

=========================  ===========  ===========
event                      115 MHz, ns  140 MHz, ns
=========================  ===========  ===========
line 4 starts              74,458.95    61,678.89
row 0, first word          74,711.25    61,885.95
row 0, last word           92,520.15    76,501.53
row 1, first word          92,528.85    76,508.67
row 5, last word           181,608.15   149,615.13
end of the run             187,928.8    155,028.8
=========================  ===========  ===========

Row 0 reads no previous row, because it is the first of the frame, so the
previous-row SRAM is idle for reads while it streams out. The window is
therefore rows 1 to 5, from the falling edge before the first word of
row 1 to the one after the last word of row 5: 10,240 cycles, 92,524.5 to
181,612.5 ns at 8.70 ns and 76,505.1 to 149,618.7 ns at 7.14 ns
(``signoff/psi_eco2_workload.toml``, ``signoff/psi140_eco2_workload.toml``).
``scripts/sram_energy.py`` fails unless the window's ends lie half a cycle
before a row's first word and after the last row's last word, and unless
each row in it follows the last in the next cycle. The sign-off's own
workload run gives the same ``FIGURE cycles`` as the window bench (21,601
and 21,713), and its note reads the window back: "activity is counted from
92524.5 to 181612 ns of the run's 187929".

Whole run against rows streaming
--------------------------------

The sign-off's figures in mW, filled layouts (the routed ones differ by
the decap cells' 0.05 mW of leakage and by nothing else over 0.05 mW):

===============================  ==========  ==========  ==========  ==========
figure                           115 whole   115 rows    140 whole   140 rows
===============================  ==========  ==========  ==========  ==========
``power_mw``                     25.882      36.881      31.771      45.403
``internal_power_mw``            18.517      26.107      22.668      31.994
``switching_power_mw``           7.304       10.713      9.042       13.348
``leakage_power_mw``             0.061       0.061       0.061       0.061
``clock_power_mw``               5.813       6.306       7.326       7.981
``sequential_power_mw``          11.814      14.983      14.401      18.321
``combinational_power_mw``       5.659       9.644       6.910       11.857
``macro_power_mw``               2.596       5.949       3.134       7.244
``ir_drop_pct``                  0.068       0.077       0.076       0.087
===============================  ==========  ==========  ==========  ==========

Routed, the rows-streaming power is 36.831 mW and 45.353 mW, with drops
of 0.076% and 0.087%. These four are now the ``power_mw`` rows of
``signoff.csv``. The whole-run figures are the average of a run that starts
from empty and stay recorded as such in the earlier records.

The SRAM share
--------------

With rows streaming, every four-pixel window makes six reads (five
line-buffer lanes and the previous row) and two writes, 573.4 pJ at the
Liberty's typical energies (68.8967 pJ a read, 80.016 pJ a write), 16.48 mW
at 8.70 ns. The window bench counts each SRAM's clock edges by the state of
its enables and every rising and falling input bit, and
``scripts/sram_energy.py`` prices them with the macro's Liberty
(``021-sram-energy-psi.txt``, ``021-sram-energy-psi140.txt``):

=========================  ==========  ==========  ==========  ==========
SRAMs, mW                  115 whole   115 rows    140 whole   140 rows
=========================  ==========  ==========  ==========  ==========
reads                      17,922      15,329      17,922      15,329
writes                     8,192       5,114       8,192       5,114
accesses                   10.058      16.448      12.193      20.042
input pins                 0.619       0.933       0.750       1.137
counted share              10.677      17.381      12.943      21.178
sign-off ``macro_power``   2.596       5.949       3.134       7.244
sign-off over counted      0.24        0.34        0.24        0.34
=========================  ==========  ==========  ==========  ==========

In the window that is 5.99 reads and 2.00 writes per four pixels, and the
accesses agree with the per-window estimate to 0.2% (16.448 against
16.48 mW). The sign-off's SRAM share is a third of that, 11.43 mW short at
115 MHz and 13.93 mW at 140 MHz. The cause is in how it prices an access:
each clock edge of the macro has an energy for each state of ``A_MEN``,
``A_WEN`` and ``A_REN``, and the sign-off weighs each state by the product
of the three pins' duties. ``A_MEN`` is high exactly when one of the others
is, so the product is far too small. Over the whole run of ``psi_eco2`` the
duties of ``u_linebuf.u_sram0`` are 0.166, 0.047 and 0.119, whose product
weighs a read at 0.019 of the edges where the bench counts 0.119; at the
Liberty's energies that gives 0.229 mW, and the bench's input transitions
0.098 mW, together the sign-off's 0.327 mW of internal power for that
SRAM. The check is the sign-off's, so this stands as the ``tool:`` row
``sram_access_power`` in ``signoff/pending``, and the count stands in.

The supply configurations (``signoff/psi_eco2_fill_supply.toml``,
``signoff/psi140_eco2_fill_supply.toml``) take the filled layout and the
window and add the difference to each SRAM through the sign-off's
``macro_mw``, 1.633 mW and 1.991 mW each, so that its power and its drop
analysis carry it:

=================================  ============  ============
supply configuration               115 MHz       140 MHz
=================================  ============  ============
``power_mw``                       48.312        59.340
``macro_power_mw``                 17.380        21.181
``ir_drop_pct`` (``ir_drop_mv``)   0.077 (0.92)  0.087 (1.04)
current at 1.20 V                  40.3 mA       49.5 mA
=================================  ============  ============

These are the supply figures in ``doc/integration.rst``. The worst drop
does not move, because it lies in the logic, away from the SRAMs, whose
supply pins are crossed by Metal5 straps. The drop analysis did take the
added power: its VDD report reads a total of 36.8 mW without it and
48.3 mW with it at 115 MHz (45.4 and 59.3 mW at 140 MHz).

Power by unit and kind
----------------------

``scripts/power_by_unit.py`` sums the sign-off's ``power/instances.tsv`` of
the filled layouts by unit and by kind of cell
(``021-power-by-unit-psi.txt``, ``021-power-by-unit-psi140.txt``). A cell
whose name gives no unit takes the most common unit of the nearest named
cells it drives. At 115 MHz, in mW, with the sign-off's SRAM share:

====================  =======  ======  =====  ======  =====  ======
unit                  clock    flops   SRAMs  other   total  share
====================  =======  ======  =====  ======  =====  ======
``u_albedo_slope``    0.008    6.786   --     4.968   11.76  31.9%
``u_linebuf``         0.183    2.702   3.687  1.092   7.66   20.8%
clock tree            5.973    --      --     --      5.97   16.2%
``u_normal``          0.008    2.410   --     2.300   4.72   12.8%
``u_integrator``      0.051    1.366   2.262  0.577   4.26   11.5%
the rest              0.084    1.718   --     0.707   2.51   6.8%
====================  =======  ======  =====  ======  =====  ======

Clock gates are the clock column of each unit; "other" holds logic, hold
and repair buffers. By kind: flops 14.98 mW (40.6%), logic 8.05 mW
(21.8%), clock buffers 5.97 mW (16.2%), SRAMs 5.95 mW (16.1%), hold and
repair buffers 1.55 mW (4.2%), clock gates 0.33 mW (0.9%). The 140 MHz
grade has the same shares within 0.5%. The sum equals ``power_mw``.

Levers for a later power release
--------------------------------

Nothing was changed for these; the gains are estimates at 115 MHz against
the supply figure of 48.3 mW.

* The lane of line k reads back each word that the writer stored a few
  cycles before, one of the six reads in every window: 68.9 pJ per
  34.8 ns, about 2.0 mW (4%), 2.4 mW at 140 MHz. Serving that lane from
  the writer's word costs a 64-bit register per line buffer and a bypass.
* The SRAMs' data inputs: the line buffer drives one write bus into all
  six line SRAMs, so the five that are not written see every transition
  (0.10 mW each). Holding the bus at the SRAMs that are not written saves
  about 0.5 mW (1%).
* The clock network: 5.97 mW of buffers and 0.33 mW of gates, 13% of the
  supply figure. Every register is active with rows streaming, so more
  gating gains nothing here, and the tree is already held at the Liberty
  fanout of eight (design review P1); we estimate below 1 mW from a tree
  built for power.
* ``u_albedo_slope`` is the largest unit, 11.8 mW, of which 6.8 mW in its
  1,003 flops, whose data changes on most cycles. Its pipeline depth is the
  place to look; no estimate is made here.
* Sizing: the grade comparison puts it at about 1% (design review P3),
  0.4 mW.

Goals of the filled layouts
---------------------------

These ran on the configurations of ``35990e8``. ``signoff run CONFIG
--only goals`` measures no figure, since the goals come from the
``frozen`` check, so it errs on every goal. With ``--only frozen,goals
-v``, and the bound that counts the fill:

::

    pass nets_rerouted: 36 (at most 36)     psi_eco2_fill
    pass nets_rerouted: 35 (at most 35)     psi140_eco2_fill

``cells_added`` and ``cells_removed`` stay at 3 under their ``tool:`` rows,
and the goals of the locked limits (``bench_line_cycles``,
``die_area_um2``) are not measured by that selection.

Whole sign-offs
---------------

With the window, the recorded ``power_mw`` rows and the new bound, the
whole sign-off of both filled configurations ran side by side on
``441df2b`` from 09:12, six threads each, beside CI, and took about
44 minutes:

::

    SIGNOFF OPEN psi_eco2_fill (not signed off): 30 passed; open: drc, goals; not applicable: rebuilt, levels
    SIGNOFF OPEN psi140_eco2_fill (not signed off): 30 passed; open: drc, goals; not applicable: rebuilt, levels

The routed configurations followed on ``6f9b17e`` (documents only after
``441df2b``) from 09:56 to 10:26:

::

    SIGNOFF OPEN psi_eco2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
    SIGNOFF OPEN psi140_eco2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

Against run 019 (29 passed filled) one more check passes on the filled ones: ``goals`` is now open
only on ``cells_added`` and ``cells_removed``, and ``drc`` only on TM2.c,
each under its row. ``faults`` passed 14 of 14 and 16 of 16 filled, 13 of 13 and
15 of 15 routed, and ``record`` 17 of 17 against the new rows in all
four. No release 1.4 configuration is signed off: the routed ones are
open only on the two ``tool:`` goal rows, the filled ones on those and
TM2.c.

CI
--

``make ci`` gained ``power-selftest``, which runs both scripts on inputs
that pass and sees each fail on a register with no cone, a cell of no
kind, a missing file, a window one cycle late and a log without one pin
group. From a clean clone with an empty environment it gave ``34 passed,
0 failed`` on ``ddd7a79`` in 878 s beside the two filled sign-offs, and on
``11ea64c`` in 799 s alone.

Not run
-------

Commit ``35990e8`` points the 140 MHz release 1.4 configurations at
``signoff/psi140_eco2_workload.toml``, which only ``5bab22a`` adds, so
those two configurations cannot be read at ``35990e8`` alone. Every later
commit has the file; no run used that commit by itself.

No release bar ran on these commits; the bars fail on the rows above as
in runs 019 and 020. The routed configurations have no supply
configuration, since the top holds the filled layouts. The drops for
sparser TopMetal2 straps in ``doc/integration.rst`` were measured at
25.8 mW and were not run again at the supply figure. The power is at the
typical corner from a run without cell delays, so glitch power is not in
it.
