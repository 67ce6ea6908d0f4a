Run 005: closure of the routed imager
=====================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``e06310d``. Since run 004 the locked limits gained the outline goal, the
bench gained two runs, global routing ends without overflow, and an ECO
stage repairs hold on the routed database. The RTL did not change. The
whole make took 23.8 minutes, DRC being the longest check (1,299 s). The
check lines are in ``005-signoff-excerpt.txt``, the worst paths, the loop and every
result-stream port in ``005-paths.txt``, and the router's and the ECO's log
lines in ``tools/logs/run005.txt``. The clean checkout and the working build
of the same commit gave the same final DEF byte for byte.

Verdict::

    SIGNOFF PASS psi: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

``record`` wrote the figures of this run to ``runs/signoff.csv``, since hold,
setup, cell area, power and wire length moved. The project's own checks on
the final layout all pass: scan shift through the 9 chains, the four-state
reset check, every SRAM supply strip fed, the clock report, the per-port
slacks and the hand-off views (0 faults).

Figures
-------

===============================================  ==============  ==============
figure                                           run 004         run 005
===============================================  ==============  ==============
setup slack, func, slow                          +1.489 ns       +1.493 ns
hold slack, fast (worst of func and shift)       +0.031 ns       +0.078 ns
hold slack, func, fast                           +0.031 ns       +0.090 ns
hold into the SRAMs, slow / fast (R9)            +0.17 / +0.04   +0.28 / +0.10
integration loop, setup at slow                  +1.52 ns        +1.52 ns
``res_ready``, worst result output (R1)          +1.53, +1.99    +1.52, +1.99
global-route congested gcells, first / final     2 / 1           2 / 0
router violations, DRC, LVS, antennas            0, clean        0, clean
cells placed                                     37,830          37,990
cell area                                        620,710 um2     621,828 um2
power at the workload                            25.8 mW         25.8 mW
static IR drop (132 feeds per net)               0.068%          0.068%
mutants, all / control                           25/30, 19/20    26/30, 19/20
===============================================  ==============  ==============

Locked limits
-------------

The lock now holds the outline frozen at RTL freeze as a goal, a die of at
most 3,149,850 um2. ``signoff/psi.limits.toml`` is a copy of it, the lock
check passes, and the goal holds at 3,149,850 um2 (2,509.92 x 1,254.96 um),
so the outline did not move. The cells ceiling of 64,000 is read as set on
purpose at twice the planned size, and the plan's Size section says how the
planned 32,000 is held. Its pending row was removed.

Global routing without overflow
-------------------------------

The first global route of run 004 left two gcells over capacity,
(1051.2, 345.6) um with 18 routes for 17 tracks and (1080.0, 374.4) um with 6
for 5, and the repair's incremental route left one track on the second. The
second gcell lies under a TopMetal1 strap (x = 1080.08 to 1084.08 um). The
grid drops a via stack from each strap to every rail, every 7.56 um, through
Metal2 to Metal4, which leaves 5 of the 17 vertical tracks of that gcell
column. The patch around it is crowded: in a count of cell area on the
routed database of run 004, 68.7% of an 80 x 70 um window is cell area,
against 54.7% in the 140 x 130 um around it.

Placement blockages over the patch were tried first, with the route stage
unchanged (figures at global route, before repair, from the log excerpts in
``tools/logs/run005-trials.txt``)::

    trial                                   congested gcells   setup ns  hold fast ns
    none (run 004)                          2, then 1          +1.370    -0.013
    partial 50% over 70 x 70 um             2, then 1          +1.248    -0.049
    partial 40% over 70 x 70 um             0                  +1.026    -0.076
    soft over 55 x 50 um                    2, then 0          +1.171    -0.065
    soft over both gcells, 15 x 15 um each  0                  +1.193    -0.041
    soft over both gcells, 22 x 22 um each  3                  +1.464    +0.004
    soft over the strap gcell only          1                  +1.265    +0.018

The detailed placer treated the partial blockages as hard, so they emptied
the window. Each blockage moved the whole placement, and setup at global
route moved by -0.34 to +0.09 ns with it, so none was kept. What was kept
acts at the route stage on the placed design: the cells within one gcell of
each congested gcell get two sites of padding on each side, are legalized
again, and the design is routed again (``flow/route.tcl``). In this run one
round padded 79 cells, and neither that route nor the repair's incremental
route left a congested gcell (``build/psi/5_1_congestion.txt``). Setup at
global route was +1.358 ns against +1.370 ns. The route stage now stops if
a congested gcell is left. A route that finds none keeps the markers of the
one before, so they are cleared ahead of each route.

Hold at the fast corner
-----------------------

Hold was repaired after the clock tree and on the global routes with a
margin of 0.1 ns, and the global-route repair reached +0.100 ns. After
detailed routing and extraction the worst was +0.036 ns in the flow and
+0.031 ns at sign-off, on line SRAM 5's address pin ``A_ADDR[8]``. A new
stage (``flow/eco.tcl``, ``make eco``) reads the routed database, extracts
both corners, repairs hold with a margin of 0.06 ns and a setup margin of
0.5 ns, places only the new buffers with every other cell locked, takes the
wires off the nets whose pins changed, and routes them again. Margins tried
on the run 004 database (same excerpts)::

    margin ns   hold buffers   fast hold after ns (flow, extracted)
    0.05        93             +0.086
    0.06        148            +0.104
    0.07        256            +0.106
    0.08        367            +0.114

The repair overshoots its margin, so 0.05 would also have met the goal. We
kept 0.06 to cover the 5 ps by which the flow's extraction read above
sign-off in run 004. In this run the ECO found the worst fast hold at +0.035
ns, added 154 buffers (+0.1% of cell area by the repair's own count; against
run 004 the design has 160 more cells and 1,118 um2 more cell area, 0.2%),
and rerouted 287 nets with no router violation. Setup at the slow corner
stayed at +1.413 ns in the flow's extraction, and the fast hold rose to
+0.104 ns there and to +0.090 ns at sign-off in ``func`` (+0.078 ns in
``shift``, which the ECO does not repair). The plan now says which views
each corner uses: the SRAM's fast view exists only at -55 C, so it is paired
with the cells' -40 C view.

Mutants
-------

The draw of run 004 left five survivors in the 30 over all modules and one
in control. Each was answered as follows.

``u_core_reset.first`` without reset. The synchronizer then releases the
core at the second clk edge after ``rst_n`` rises instead of the third.
Shortest sequence: with the ring side configured, hold ``rst_n`` low for the
minimum 200 ns and release it so that a ``ring_clk`` edge falls between the
second and third clk edges. The core's request for a set is then seen one
``ring_clk`` period earlier, and a line whose first pixel arrives within
that period is taken. The new run ``test=reset_phase`` applies this at two
phases and requires the first accepted line edge to be the same for two
releases one clk period apart. It caught the mutant, and a scratch copy of
the RTL with that fault failed it with::

    BENCH FAIL core reset: first line accepted at +431.1/+483.2 ns for
    releases at +235.3/+244.0 ns (ring_clk edge at +250.0 ns), not at the
    same time

``stall_normal`` without reset (and ``stall_albedo`` in the control draw).
Each copy loads ``stall`` at every clk edge, and ``stall`` is a register
cleared by the same core reset, so it is 0 from the reset's assertion. The
core reset spans at least 25 clk edges (the minimum 23 cycles and the two
synchronizer edges), and the first of them loads the copy with 0, as the
reset would. The nearest sequence is a core reset while the pipeline is
stalled (FIFO full, ``res_ready`` low): the copy then stays 1 until that
first edge, so the unit's data registers hold at that edge instead of
moving. Their valid bits are held cleared by the reset, and each is
written again before a valid bit marks it, so no port can show the
difference. No bench run was added. No run asserts the reset while the
stall register is known to be 1 either.

``read_zero`` without reset. It loads on the read register's gated clock,
whose enable is ``arrive_valid``, and ``read_valid`` rises at the same edge.
It is read only through ``move``, which needs ``read_valid``, and
``read_valid`` is 0 after every reset until the first arrival, which loads
``read_zero``. So its reset value is never read, and no sequence can show it.

The two square-root mutants (``half_recip[3]`` and ``resid_half_recip[1]``
stuck at 1) are equivalent: ``make mutant-equivalence`` runs the square root
over every radicand with each of them and finds no difference. The command
leaves them undecided. This was the fourth attempt on them, with
``patience`` set to 5, 20 and 60 in copies of the configuration
(``--only mutants``). Each proof ended the same way at every setting::

    No output failed in 7 frames.  Time =     0.01 sec
    Reached limit on the number of timeframes (8).

The prover stops at its limit of 8 time frames after 0.01 s, well inside
the CPU limits of its command (20 s for the proof, 13 s for the spread
analysis), and those limits did not change with ``patience``. The time-out
is therefore not what leaves them undecided, and they stay survivors.

Until now only the unit test of the ring node and configuration could tell
the old set from a mixture after a ring reset during a transfer; the
top-level bench could not. The new run ``test=ring_mix`` closes that gap. For a ring reset in each of 16
``ring_clk`` cycles of a transfer at three phases, the rows that follow must
match the model's rows under the old set throughout or under the new set
throughout. The two sets differ in all nine coefficients and in the leak,
and the case generator checks that every single-word mixture gives rows
unlike both. A scratch copy in which the core took the leak from the ring's
live register failed it (``rows after a ring reset in a transfer follow
neither the old set nor the new one``), and so did one in which the ring
reset cleared the applied set. About 4 of the 48 trials end with the old set,
so the window in which a mixture could arise is met but rarely.

The three faulty copies of the RTL used above are kept as patches in
``tests/bench_faults/``.

Sign-off allows twelve bench runs, so ``test=stamps`` now also plays the
``breaks`` and ``extremes`` cases, whose files did not change. The draw of
this run caught 26 of 30 (the bar) and 19 of 20 in control, and the pending
file is gone.

Not run
-------

The stricter antenna deck of ``signoff help closing`` and the kit's density
rules were not run ("density was not checked" in the DRC check's notes). No
bench run applies the "applied copy loaded during a transfer" fault, since
the ring registers hold the new set until the reset clears them.
