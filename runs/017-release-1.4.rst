Run 017: release 1.4
====================

``make release SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record`` on a clean checkout
of commit ``7aa637a`` with an empty build folder, on 15 cores and 47 GB,
started at 17:28. While the first pair of sign-offs ran, the two pending
rows of the goals were found and committed; the checkout was fast-forwarded
to ``ed12c64`` and then to ``a61b533`` before the 140 MHz sign-offs
started. Those commits change only ``signoff/pending``, the 140 MHz
configurations' bound on rerouted nets (34, the count of its mapping, where
35 had been copied from the other grade) and documents, so the layouts and
own checks are those of ``a61b533``, which is release 1.4. The run of
``7aa637a`` is the third start: the first two stopped on faults that the
GDS comparison caught (``5a6dcbc``, ``9ed48a0``) and on the missing
synthesis of a clean build (``7aa637a``).

The whole sign-offs
-------------------

::

    psi-eco2: SIGNOFF OPEN psi_eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record; own checks passed
    psi-eco2-fill: SIGNOFF FAIL psi_eco2_fill (not signed off): 29 passed; failed: goals; open: drc; not applicable: rebuilt, levels, record
    psi140-eco2: SIGNOFF OPEN psi140_eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record; own checks passed
    psi140-eco2-fill: SIGNOFF OPEN psi140_eco2_fill (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, record

``record`` is not applicable in a run that writes the record, whose rows
are now in ``signoff.csv``. Every other check passed, the planted faults
included (13 to 16 in each configuration, with the three new ones:
``mapping_missing_net``, ``spare_used_unmapped``, ``metal5_square_added``).
The open items:

* ``goals``, ``cells_added`` and ``cells_removed`` at 3 (``tool:`` rows).
  The sign-off counts only instances with a connected pin as cells, and the
  three revision tie cells that take over their bit had none in release
  1.3, while their partners now have none. ``frozen`` passed with
  ``base_layers`` and ``placement``, and the stage's DEF comparison counts
  0 cells added, removed, moved or resized.
* ``goals``, ``nets_rerouted`` on the filled layouts: 36 and 35, the
  mapping's 35 and 34 nets and the metal fill, which the sign-off counts as
  one net named ``fill``. The 115 MHz filled run started before that row
  was written, so it reads ``failed``; the row covers it in the release
  bar run below.
* ``drc`` ``rule/TM2.c`` on the filled layouts, as in releases 1.1 to 1.3.

Every own check that ended passed, on all four layouts; on the filled
140 MHz layout the last one, the GDS comparison, was stopped unfinished at
the end of the session. The checks: scan simulation through nine
chains (chain 8 with 388 flops in both grades), x-check, SRAM supply,
clocks, port and loop slack, hand-off views and Liberty, equivalence with
the 1.4 RTL, strict antennas, antenna margins and density on the filled
layouts, revision 0x0104, the LEF against release 1.3's, path classes
(no loss), the spare census (12 used, 787 free) and the GDS comparison.

The GDS comparison against release 1.3
--------------------------------------

``make compare-gds`` in each sign-off target, against the release 1.3
GDS that the same build made from the hashed DEFs:

::

    psi_eco2:         GDS PASS 30 layers same, 6 metal layers changed
    psi_eco2_fill:    GDS PASS 35 layers same, 8 metal layers changed
    psi140_eco2:      GDS PASS 32 layers same, 4 metal layers changed

The masks to make again are Via1, Metal2, Via2, Metal3, Via3 and Metal4 in
the 115 MHz grade (with the fill of Metal2 and Metal3 on the filled
layout) and Via1, Metal2, Via2 and Metal3 in the 140 MHz grade. No layer
below Metal1 changes, nor Metal1, Via4 and above. The filled 140 MHz
comparison had not ended when this record was written.

Sign-off figures against release 1.3
------------------------------------

===================================  ===============  ===============  ===============  ===============
figure                               ``psi_eco2``     1.3              ``psi140_eco2``  1.3
===================================  ===============  ===============  ===============  ===============
setup, slow, func (ns)               +1.493           +1.493           +0.131           +0.131
hold, fast, func (ns)                +0.089           +0.089           +0.065           +0.065
hold, fast, shift (ns)               +0.075           +0.075           +0.062           +0.063
power at the workload (mW)           25.83            25.83            31.72            31.72
static drop (%)                      0.068            0.068            0.081            0.081
mutants, control                     26/30, 19/20     26/30, 19/20     26/30, 19/20     26/30, 19/20
===================================  ===============  ===============  ===============  ===============

The filled 115 MHz layout reads 25.88 mW and 0.068%, as in release 1.3.
The sign-off's extraction does not see the fill (``tool:`` row
``fill_extraction``), and the flow's figures with fill are in run 016.

Release bars
------------

The release target runs the bars after all four whole sign-offs. To end
within the session they were started by hand on the same build with the
same command (``signoff run signoff/CONFIG.toml --release --out
build/signoff/release_CONFIG``), each as soon as memory allowed, beside
the last whole runs:

::

    SIGNOFF FAIL psi_eco2 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
    SIGNOFF FAIL psi_eco2_fill (not signed off): 30 passed; failed: drc, goals; not applicable: rebuilt, levels

At the release bars a pending row cannot stand, so each configuration
fails on the rows above and on nothing else: ``record`` passed against the
rows that the whole runs wrote. The bar run of ``psi140_eco2`` had not
ended when this record was written, and that of ``psi140_eco2_fill`` was
not started; both are bound to fail on the same rows (the whole runs show
no other open item). ``017-signoff-excerpt.txt`` holds the check lines.

Hashes and CI
-------------

The release target was stopped after the four whole sign-offs, so that
the release bars could run beside the last ones (see above), and its last
step was run by hand on the same build: the filled databases of releases
1.1 and 1.2, which no release 1.4 layout needs and which the target had
not built (``57e2492`` now builds them there), then ``sha256sum -c
runs/release-1.x.sha256``: all eight DEFs of releases 1.0 to 1.3 OK.

``make ci`` passed from a clean clone of ``f94ca4b`` with an empty HOME in
17 minutes beside this run, and alone in 15 minutes (895 s) on ``ce48767``
after it (31 passed, 0 failed both times).
