Run 018: release 1.4, Via3 and Metal4 kept in the 115 MHz grade
================================================================

In runs 016 and 017 the 115 MHz grade's ECO changed Via3 and Metal4 as
well as Via1 to Metal3, though no connection needs them: three nets that
give up pins lost wire there (design review M10). This run makes the
115 MHz layouts again with the stage of ``14ce789``, which cuts such nets
at the pin below Metal3, and repeats the checks that the 140 MHz grade
had left unfinished in run 017. Everything ran in the working build of
``14ce789`` on 15 cores (``THREADS`` 4 for the layout and the GDS
comparison); the release run on a clean checkout of the commit after it
is run 019.

What the stage does now
-----------------------

* ``scripts/def_cut.py`` reads the start DEF and the grade's mapping
  first. A net that gives up a pin and whose wire reaches Via3 is cut at
  that pin: it loses the pin's Via1 and the Metal2 and Via2 that join it
  to the rest, and keeps the rest. It is not cut where that piece also
  touches a pin that stays, or where the pins that stay would no longer be
  joined; the router's prune pass then trims it as before.
* In the connect pass, a trimmed net whose wire still reaches Via3 keeps
  that wire from Via3 up, held as its own special wiring, and is routed
  again below it to block pins placed on the Metal3 of its Via3 landings;
  ``scripts/def_splice.py`` joins the two (way ``upper``).

The cut report of both 115 MHz starts, routed and filled alike
(``build/psi/10_eco2_passes/cut.txt``):

::

    cut eco1_01991: pins u_ring_node.ring_out_data\[8\]$_DFF_PP0_/D; 3 of 11 path elements removed on Metal1 Metal2 Metal3 Via1 Via2; the wire left reaches Metal4 Via3 as released, and joins only the driver until the connect pass joins its new pins to it
    cut spare_40_tielo_a_net: pins spare_40_nand2_1_a/A spare_40_nand2_1_a/B spare_40_inv_1_a/A spare_40_nand2_1_b/A spare_40_nand2_1_b/B spare_40_inv_1_b/A; 20 of 39 path elements removed on Metal1 Metal2 Metal3 Via1 Via2; the wire left reaches Metal4 Via3 as released, with an open stub on Metal4 Via3
    router spare_44_tielo_a_net: its remaining pins would no longer be joined

Metal1 and Metal3 appear in the list as the pads of the removed vias. The
third net is left to the router, since its lost pin's Metal2 carries the
way to a pin that it keeps; it keeps its Metal4 in the connect pass
instead (``rerouted spare_44_tielo_a_net below Metal3 and up, to 2 Via3
landings``). ``eco1_01991`` keeps its 112 um Metal4 path, and the new
branch to ``spare_44_nor2_1_b`` joins it at the upper Via3. The tie net of
group 40 keeps an open stub of 36 um (3.4 um of Metal3, 15.1 um of
Metal4, 17.3 um of Metal3) that leads to no pin; ``eco1_01991`` keeps a
3.8 um Metal3 end where its via to the port register was.

On the 140 MHz starts the script cuts no net: its output is the start
itself, with the same SHA-256. The six tie nets that the 140 MHz prune
pass trims were routed again on Metal2 and Metal3 in run 017 with no
change on Metal4, so none reaches Via3 and the connect pass takes the
same course. The 140 MHz layouts of this run's build are therefore those
of run 017 (DEFs ``a62c849f…`` routed and ``87abf674…`` filled, the same
in the working build and in run 017's clean build); run 019 rebuilds them
with the new stage and checks them against ``runs/release-1.4.sha256``.

The 115 MHz passes
------------------

==================  ======  ======  =======  ========  ========  ==================
layout              nets    joined  as they  routed    rerouted  fill on Metal2/3
                    changed by pin  are      anew      tie nets  removed / added
==================  ======  ======  =======  ========  ========  ==================
``psi`` routed      35      8       6        15        5         --
``psi`` filled      35      8       6        15        5         3,002 / 3,063
==================  ======  ======  =======  ========  ========  ==================

The 35th net is the cut tie net of group 40, which no pass routes.
``eco1_01991`` is now joined by pin where it was routed anew. The router's
DRC check reads 0 and its antenna check 0 nets on both.

Timing on the flow's extraction, in ns (``build/psi/10_eco2.txt``,
``11_eco2_fill.txt``), against run 016:

=====================  ===============  ===============
figure                 ``psi`` routed   ``psi`` filled
=====================  ===============  ===============
setup, slow, func      1.411 (1.411)    1.381 (1.381)
hold, fast, func       0.101 (0.101)    0.103 (0.102)
hold, fast, shift      0.068 (0.068)    0.069 (0.069)
hold, slow, shift      0.211 (0.211)    0.213 (0.213)
=====================  ===============  ===============

Masks
-----

``make compare-gds`` against the release 1.3 GDS of the same build, 4
threads:

::

    build/psi/8_eco1.gds against build/psi/10_eco2.gds: 36 layers in 239 s, 4 threads
    GDS PASS 32 layers same, 4 metal layers changed
      Metal2: drawing 115 polygons 223.195 um2
      Via1: drawing 50 polygons 1.191 um2
      Via2: drawing 147 polygons 5.103 um2
      Metal3: drawing 78 polygons 344.849 um2
    build/psi/9_eco1_fill.gds against build/psi/11_eco2_fill.gds: 43 layers in 161 s, 4 threads
    GDS PASS 37 layers same, 6 metal layers changed
      (the same drawing, and filler: Metal2 1621 polygons 3995.647 um2, Metal3 1047 polygons 4250.263 um2)
    build/psi140/8_eco1.gds against build/psi140/10_eco2.gds: 36 layers in 398 s, 4 threads
    GDS PASS 32 layers same, 4 metal layers changed
      Metal2: drawing 86 polygons 218.359 um2
      Via1: drawing 25 polygons 0.798 um2
      Via2: drawing 101 polygons 3.580 um2
      Metal3: drawing 57 polygons 366.981 um2
    build/psi140/9_eco1_fill.gds against build/psi140/11_eco2_fill.gds: 43 layers in 416 s, 4 threads
    GDS PASS 37 layers same, 6 metal layers changed
      (the same drawing, and filler: Metal2 1940 polygons 3617.498 um2, Metal3 1216 polygons 3532.773 um2)

So both grades change the same four masks, Via1, Metal2, Via2 and Metal3,
routed and filled; the filled ones change the fill of Metal2 and Metal3
as well, which goes on the same masks. No layer below Metal1, nor Metal1,
Via3, Metal4 or anything above, changes. The comparison of the filled
140 MHz layout, stopped unfinished in run 017, passed here.

Sign-off checks on the new 115 MHz layouts
------------------------------------------

``signoff run signoff/psi_eco2.toml --only drc,antenna,routing,frozen,goals``
and the same for ``psi_eco2_fill``, each with its own ``--out``:

::

    psi_eco2:       PASS antenna, frozen (10 of 10), routing (6 of 6), drc (3 of 3, 862 rules);
                    goals: cells_added 3, cells_removed 3 (the tool: rows), cells_moved 0, cells_resized 0, nets_rerouted 35
    psi_eco2_fill:  PASS antenna, frozen, routing; OPEN drc (rule/TM2.c only);
                    goals: as above, nets_rerouted 36 (the 35 nets and the fill, the tool: row)

The goals check also reads "this run measured no figure" for
``bench_line_cycles`` and ``die_area_um2``, which only the checks left out
of such a partial run measure; the whole runs are in run 019.

The ``tool:`` rows, tried again
-------------------------------

With sign-off 1.6d, ``--only frozen,goals`` on the layouts of run 017
(``psi_eco2`` and ``psi140_eco2_fill``) counts as before: 3 cells added
and 3 removed for the revision swaps, and on the filled layout the fill
as one more rerouted net. The rows stay.

The 140 MHz release bars
------------------------

``signoff run signoff/CONFIG.toml --release`` on the 140 MHz layouts,
which this run leaves as they were:

::

    SIGNOFF FAIL psi140_eco2 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
    SIGNOFF FAIL psi140_eco2_fill (not signed off): 30 passed; failed: drc, goals; not applicable: rebuilt, levels

At the bars an open row counts as failed. The failed items are the
``tool:`` rows of the goals (``cells_added``, ``cells_removed``, and
filled ``nets_rerouted``) and, filled, ``rule/TM2.c``. Every planted fault
gave its expected failure (15 of 15 and 16 of 16), and ``record`` passed
against the rows of run 017 (17 of 17).
