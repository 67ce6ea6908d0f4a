Run 004: whole sign-off of the final commit
===========================================

``make signoff`` from a clean checkout of commit ``a6b9949``, after the
static-drop feeds moved to the modelled TopMetal2 crossings
(``signoff/psi_sources.toml``), the per-port slack report and the exhaustive
check of the undecided mutants were added. The layout scripts did not change
since run 003, and the final DEF is the same byte for byte. It took 18.7
minutes. The report's check lines are in ``004-signoff-excerpt.txt``.

Verdict::

    SIGNOFF OPEN psi (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

``record`` now passes against ``runs/signoff.csv`` (17 of 17 figures within
2%). The only change in the figures is the static drop, which with 132 feed
points per net is 0.068% (0.82 mV) against 0.062% with whole straps. The
project's own checks on the final layout all pass: scan shift through the 9
chains, the four-state reset check, every SRAM supply strip fed, the clock
report, the per-port slacks and the hand-off views (0 faults).

The mutant check is unchanged at 25 of 30. Its row in ``signoff/pending`` is
now marked as a limit of the command, since ``make mutant-equivalence``
shows the two square-root survivors equivalent over every radicand at 1,024
entries.

Clock gating
------------

``make gating-report`` sorts the 4,667 flops of the synthesized netlist by
how they hold their value: 4,517 sit behind a clock gate, 114 load every
cycle (synchronizers, stall copies, valid bits and the ring's pass-through
registers), and 36 hold by feedback. Those 36 are single-bit set and clear
flags (25 in the line buffers, 9 in the configuration unit, 2 in the ring
node), whose next state is a function of their own, so a gate would cost a
clock gate per bit for no saving. They are the remaining exception to gating
every register that holds its value.
