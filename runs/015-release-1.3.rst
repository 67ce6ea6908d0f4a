Run 015: release 1.3
====================

``make release SIGNOFF_JOBS=2`` from a clean checkout of commit
``40cb23c``, with an empty build folder, on 15 cores, while CI ran beside
it from its 5th to its 22nd minute. It rebuilt the routed release databases of
both grades and checked them against ``runs/release-1.x.sha256``, ran the
ECO and fill stages of both grades, the whole sign-off and the own checks
of the four release 1.3 configurations two at a time, then their release
bars two at a time, and compared the 1.x layouts with their hashes. The
layouts and the four sign-offs took 113 minutes, the release
bars 39 more, 151 in all. The commits after ``40cb23c`` change only records,
documents, tool log excerpts and the pending row ``spare_pitch``, which
matches no sign-off check.

Verdicts
--------

::

    psi-eco1: SIGNOFF PASS psi_eco1: 32 passed; not applicable: rebuilt, levels; own checks passed
    psi-eco1-fill: SIGNOFF OPEN psi_eco1_fill (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels; own checks passed
    psi140-eco1: SIGNOFF PASS psi140_eco1: 32 passed; not applicable: rebuilt, levels; own checks passed
    psi140-eco1-fill: SIGNOFF OPEN psi140_eco1_fill (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels; own checks passed

    SIGNOFF PASS psi_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL psi_eco1_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels
    SIGNOFF PASS psi140_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL psi140_eco1_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels
    == release layouts
    build/psi/6_final.def: OK
    build/psi/7_fill.def: OK
    build/psi140/6_final.def: OK
    build/psi140/7_fill.def: OK

The first four lines are the whole runs with their own checks, the next
four the release bars. The check lines of each are in
``015-signoff-excerpt.txt``.

``record`` passed in each whole run: the figures lie within 2% of those of
run 014 in ``runs/signoff.csv``, so the figures of run 014
(``014-release-1.3-eco.rst``) hold for the release. The release bars allow
nothing open, so the filled configurations fail there on TM2.c, the
TopMetal2 density of the chip top's layer, as releases 1.1 and 1.2 did,
and ``make release`` exits with an error for that row.

Every own check passed on every configuration, with the same results as
in run 014: scan shift through the nine chains, the four-state reset
check, SRAM supply, clock report, port and loop slack, the hand-off views
with the Liberty check, the equivalence of the final netlists with the
patched RTL, the strict antenna deck, on the filled layouts the antenna
margins and the density report, and the revision, abstract and path-class
checks.

Layouts
-------

Before its ECO, each grade's routed release DEF was rebuilt and matched
its hash (``build/psi/6_final.def: OK``, ``build/psi140/6_final.def:
OK``), and at the end all four 1.x DEFs matched theirs (above). So the
released designs still rebuild byte for byte beside the patch, and both
ECOs start from the released databases.

Not checked
-----------

* The timing of the sign-off does not include the fill (pending row
  ``fill_extraction``).
* The release bars' DRC ran without the kit's extra rules, which the
  command leaves out of a release run above 10,000 cells; the whole runs
  before them ran those rules and found nothing but TM2.c.
