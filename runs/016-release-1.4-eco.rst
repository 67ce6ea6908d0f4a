Run 016: the release 1.4 ECO of both grades
===========================================

Status bit 8, *length refused*, and revision 0x0104 (``doc/plan.rst``,
"Release 1.4"), made in metal alone on the routed and the filled release
1.3 database of each grade. The runs were made in the working tree on 15
cores, from commit ``1f34cec`` up to ``9ed48a0``; the sign-offs of the
four configurations are in run 017.

Base
----

A clean checkout of the release 1.3 commit ``40cb23c`` was built with
``make layouts`` (7 minutes), and its four DEFs went into
``runs/release-1.x.sha256`` (commit ``1f34cec``). The working tree rebuilt
them byte for byte, before and after the two grades' constraints became
one file (``4641e5e``), and its four GDS files showed no difference on
any layer against that build's (``scripts/compare_gds.py``, 36 and 43
layers). The stage checks its start DEF against the hash list every time
it runs.

Mapping
-------

``eco/mapping_psi.txt`` and ``eco/mapping_psi140.txt`` hold 53 connections
each. The nets that each grade's length check reads were found by
simulating the 1.3 netlist on random patterns, biased so that the rare
terms (an apply, an invalid length) occur, and matching each net's
response to that of the RTL term; each was then read back through its
gates.

=====================  ==========================  ==========================
term                   115 MHz net                 140 MHz net
=====================  ==========================  ==========================
apply command          ``_00741_``                 ``_00743_``
status write           ``_00746_``                 ``_00848_``
address 12             ``_00699_``                 ``_00843_``
no register read       ``eco1_01872``              ``eco1_01036``
``ring_in_data[8]``    ``net8935``                 ``net9255``
length not zero        ``_00735_`` (bits 10:0)     ``_00737_`` (bits 10:2)
length in step, >= 16  ``_00734_``, ``_00737_``    ``_00741_`` (one net)
word of bit 8 (1.3)    ``eco1_01991``              ``eco1_03063``
=====================  ==========================  ==========================

The 140 MHz grade has no net for bits 1:0 in the zero test, which the step
test covers, and one net for the step and minimum test, which a spare
``nor2_1`` with one input left tied inverts. ``make check-mapping`` passed
on both: 35 nets named in the 115 MHz grade (23 existing, 12 new) and 34
in the 140 MHz grade, fanout at most eight after the change, every named
spare cell free, and 93 spare flops left, which became the scan check's
exemption list.

Attempts
--------

The stage took five changes before it held every net that it should:

#. With the connect pass on Metal2 and Metal3 only, the router routed anew
   every net with wire above that layer (DRT-9675), so ``_00741_`` lost its
   Metal5 wire. With the top layer at Metal5 it kept the wire, but joined
   the new pin by a Via4 from the Metal5 trunk. Such nets now keep their
   wire as special wiring of their own and reach it through a block pin
   (design review M6).
#. The first block pins stood on short patches of wire, off the tracks
   (DRT-0073), and one branch met the old wire by overlap alone, which the
   router's wiring check reported as a tie, dead ends and an open. The
   block pin now stands on the nearest via of the old wire.
#. Held wires shut in three pins: the output of ``spare_40_sdfrbpq_1_a``
   (115 MHz, under a Metal2 wire of ``eco1_02000``), an input of
   ``spare_44_nor2_1_a`` under its own group's trimmed tie net, and
   ``revision_2_high`` (140 MHz, under ``eco1_01036``). The mapping takes
   ``spare_40_sdfrbpq_1_b``, the trimmed tie nets are routed again, and a
   net that stays on Metal1 to Metal3 is routed as it is, so the router can
   move it aside (M7).
#. ``make compare-gds`` failed the filled 115 MHz layout on four Activ
   fill tiles, which the generated fill had moved around the new vias.
   The filled GDS now takes the Activ fill of release 1.3 (M8).
#. Metal fill was first redone on Metal1 as well. The new wire adds no
   Metal1 outside the cells' pins, so it is now redone on Metal2 and
   Metal3 only, and the Metal1 mask stays.

What changed
------------

Cells added, removed, moved and resized are 0 in all four layouts
(``scripts/def_changes.py`` on the start and final DEFs, and ``[frozen]``
in run 017).

==================  ======  ======  =======  ========  ==================
layout              nets    joined  as they  new       fill on Metal2/3
                    routed  by pin  are      nets      removed / added
==================  ======  ======  =======  ========  ==================
``psi`` routed      35      7       6        12        --
``psi`` filled      35      7       6        12        2,976 / 2,991
``psi140`` routed   34      5       7        12        --
``psi140`` filled   34      5       7        12        3,475 / 3,529
==================  ======  ======  =======  ========  ==================

The other nets route as trimmed (tie nets, the scan neighbour's old net)
or anew (the three revision nets and the old word of bit 8, left with one
pin). The GDS comparison against release 1.3 (``make compare-gds``):

* 115 MHz, routed and filled: Via1, Metal2, Via2, Metal3, Via3 and Metal4
  change, with the fill of Metal2 and Metal3 on the filled layout. Via3
  and Metal4 change because three nets lose wire there: the tie nets
  ``spare_40_tielo_a_net`` and ``spare_44_tielo_a_net`` and
  ``eco1_01991``, whose way to their old pins ran on Metal4.
* 140 MHz: Via1, Metal2, Via2 and Metal3 (the stage's report of each net,
  and the GDS comparison of the routed layout in run 017).
* No layer below Metal1, and neither Metal1 nor Via4 and above, changes.

Timing
------

On the flow's extraction, in ns, release 1.3 against 1.4:

=====================  ===============  ===============  ===============  ===============
figure                 ``psi``          ``psi`` filled   ``psi140``       ``psi140`` filled
=====================  ===============  ===============  ===============  ===============
setup, slow, func      1.411 / 1.411    1.381 / 1.381    0.099 / 0.099    0.064 / 0.064
hold, fast, func       0.101 / 0.101    0.102 / 0.102    0.099 / 0.099    0.104 / 0.104
hold, fast, shift      0.068 / 0.068    0.069            0.059 / 0.058    0.060
hold, slow, shift      0.212 / 0.211    0.213            0.188 / 0.185    0.192
loop, slow             1.519 / 1.519    1.488 / 1.488    0.511 / 0.511    0.483 / 0.483
=====================  ===============  ===============  ===============  ===============

The filled 1.3 stage reports no shift mode, so those cells give the 1.4
figure alone. No path class loses anything on the core clock; the ring
ports class moves by 1 ps of hold in the 140 MHz grade
(``016-path-classes.txt``). Every hold stays above the 0.05 ns floor, so
no repair was needed, and the new logic runs at 50 ns on ``ring_clk``.

Checks
------

On the four layouts of ``9ed48a0``: the router's DRC check 0 and its
antenna check 0 nets, ``make spare-census`` (12 cells used, 787 free,
no stray use), ``make check-revision`` (0x0104), ``make
check-path-classes`` (pass). On the routed 115 MHz layout also ``make
equiv-final`` (equivalent, ``scan_en`` at 0) and ``make scan-sim-final``
(nine chains, chain 8 with 388 flops). The connect pass's own DRC count (73
in the 115 MHz grade, 58 in the 140 MHz grade, shorts, minimum areas and
one or two spacings on Metal1) is that of the held nets' own wire on their
pins, which the scratch session detaches from them; the spliced layout
reads 0.
The sign-offs with every own check are in run 017.
