Run 006: whole sign-off of the final commit
===========================================

``make signoff`` from a clean checkout of commit ``d24fde7``, then ``make
density-report``. Since run 005 only own checks were added: the kit's
antenna deck in its stricter reading (``make antenna-strict``) and the
equivalence of the final netlist with the RTL (``make equiv-final``), both
now part of ``make signoff``. The layout scripts did not change, and the
final DEF is the same byte for byte as in run 005. ``make signoff`` took
28.4 minutes. The check lines are in ``006-signoff-excerpt.txt``.

Verdict::

    SIGNOFF PASS psi: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

``record`` passes against the figures that run 005 wrote (17 of 17), so the
figures of run 005 stand for this run. A clean checkout of ``7f7fedc``
between the two runs gave the same verdict and figures.

Own checks
----------

Every own check of ``make signoff`` passed:

=====================  =====================================================
check                  result
=====================  =====================================================
scan-sim-final         9 chains, 4,667 flops, 553 bits through each
xcheck-final           four-state reset check passes, 64 results
check-sram-supply      every supply strip of every SRAM fed
clock-report           port registers within 69 ps of the mean arrival
port-slack             result outputs +1.99 ns worst, ``res_ready`` +1.52 ns
handoff                0 faults, 129 port bits, 3 timing models
equiv-final            equivalent, with ``scan_en`` held at 0
antenna-strict         0 violations
=====================  =====================================================

The equivalence checker proves the final netlist, with its clock trees,
repair and hold buffers and antenna cells, equal to the RTL, with
``scan_en`` held at 0 and the SRAMs compared at their pins. The sign-off
command's own comparison of the RTL with the layout rests some of its
16,036 compare points on 20,000 random cycles (192 in this run, 236 in run
005, all in the albedo unit's square terms); the equivalence checker's proof
covers those points too.

Density
-------

The kit's density deck fails on the bare block, since the block carries no
fill. ``make density-report`` gave:

==========  =========  ===========
layer       density    kit's range
==========  =========  ===========
Activ       30.8%      35 to 55%
GatPoly     23.0%      at least 15%
Metal1      25.3%      35 to 60%
Metal2      16.2%      35 to 60%
Metal3      18.2%      35 to 60%
Metal4      19.1%      35 to 60%
Metal5      10.2%      35 to 60%
TopMetal1   10.5%      25 to 70%
TopMetal2   0%         25 to 70%
==========  =========  ===========

The deck reported 83 violations: the global minimum on Activ and on Metal1
to Metal5 and the two top metals, and 75 windows below the local minimum on
Metal1 to Metal5 (``M1Fil.h`` to ``M5Fil.h``). GatPoly passes.

The fill is the chip top's, and ``doc/integration.rst`` says so. The
sign-off DRC check does not judge density ("density was not checked" in its
notes).

Not run
-------

No bench run applies the "applied copy loaded during a transfer" fault, and
no run asserts a core reset while the stall register is known to be 1 (see
``005-closure.rst``).
