Run 007: release 1.0
====================

``make release`` from a clean checkout of commit ``205d09e``: the layout,
the whole sign-off command, the own checks on the final layout and the
hand-off views (``make signoff``), then ``signoff run signoff/psi.toml
--release`` on the same build. It took 40.3 minutes. The final DEF is the
same byte for byte as in runs 005 and 006, so the layout and its figures
are those of run 005. Every check line of both runs is in
``007-signoff-excerpt.txt``.

Since run 006 the project gained these, none of which touches the layout:

- the Liberty check of the hand-off models;
- the shift constraints as a hand-off view;
- a failing condition in the port-slack check;
- seven planted faults (``[[fault]]``), one each for the floorplan, SRAM
  supply, scan, four-state reset, port-slack, hand-off and Liberty checks;
- the release target.

Verdicts
--------

Both runs gave the same verdict::

    make signoff:          SIGNOFF PASS psi: 31 passed; not applicable: frozen, rebuilt, levels
    signoff run --release: SIGNOFF PASS psi: 31 passed; not applicable: frozen, rebuilt, levels

``faults`` caught all seven planted faults in both runs, and ``record``
held 17 of 17 figures to ``runs/signoff.csv``. The release run's DRC left
out the kit's extra rules, as the command does at a release of over 10,000
cells ("the kit's extra rules were not run"). The ``make signoff`` run
before it included them and passed (1,195 s). Nothing was pending in this run.

Own checks
----------

==========================  ============================================================
check                       result
==========================  ============================================================
scan-sim-final              9 chains, 4,667 flops, 553 bits through each
xcheck-final                four-state reset check passes, 64 results
check-sram-supply-final     every supply strip fed
clock-report                port registers within 69 ps of the mean arrival
port-slack                  every result-stream port and the loop positive
handoff                     0 faults, 129 port bits, 3 timing models, 9 other views
liberty-check               0 faults over 1,468 arcs at the slow and fast corners
liberty-check-selftest      fails both altered models, passes the written one
equiv-final                 equivalent to the RTL with ``scan_en`` held at 0
antenna-strict              0 violations
==========================  ============================================================

Figures
-------

These are the recorded figures of run 005, which this run met within the
``record`` tolerance:

=================================================  ==========================
figure                                             value
=================================================  ==========================
setup slack, slow corner, func / shift             +1.493 ns / +7.380 ns
hold slack, fast corner, func / shift              +0.090 ns / +0.078 ns
integration loop, setup at slow                    +1.52 ns
result outputs worst, ``res_ready``                +1.99 ns, +1.52 ns
throughput, 2,048-pixel lines                      2,076 cycles (limit 2,100)
synthesized cells                                  32,212
die                                                2,509.92 x 1,254.96 um
power at the workload, static drop                 25.8 mW, 0.068%
=================================================  ==========================

The worst paths and every result-stream port are in ``005-paths.txt``.

Hand-off views
--------------

``make handoff`` built all of these from the final database into
``build/psi/handoff/`` and checked them:

- ``psi.gds`` and ``psi.lef``;
- ``psi.v`` and ``psi_pg.v`` (the netlist without and with supplies);
- ``psi_slow.lib``, ``psi_typ.lib`` and ``psi_fast.lib``, each written in a
  session of its own;
- ``psi_slow.spef``, ``psi_typ.spef`` and ``psi_fast.spef``;
- ``psi.sdc`` and ``psi_shift.sdc``;
- ``psi.pins``, which equals ``doc/pin_order.txt``.

``doc/integration.rst`` describes each view and what the chip top must do
with it.

Open
----

- **Fill.** The block carries no fill. Without it the block is below the
  kit's minimum densities (run 006, ``make density-report``), and the chip
  top's fill must cover it.
- **Mutant survivors.** Two equivalent square-root mutants and three
  lost-reset mutants survive, as ``005-closure.rst`` explains. The bar is
  met with them.
- **Release DRC.** The release run's DRC used the main rules only. The run
  just before it passed the extra rules as well.

The missing fill was then listed in ``signoff/pending`` as a row of the
project's own (``density-fill``, with its figures). ``signoff run
signoff/psi.toml --release`` on the same build with that file gave the same
verdict, ``SIGNOFF PASS psi: 31 passed``. The command reads a row whose key
names none of its checks as the project's own (``signoff help``, Open
items).
