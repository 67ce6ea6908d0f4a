Run 001: first synthesis and the seed table size
================================================

Synthesis of the full RTL at the full clock (8.70 ns, slow corner), with
registers kept by name and polarity and the scan-ready clock gate freed. The
RTL is that of commit ``146c6b3`` with ``SEED_ENTRIES`` set as shown; the
flow is ``make synth``.

The seed tables of the root and reciprocal are the block's sizing parameter.
We synthesized the three sizes that bracket the planned 32,000 cells:

==============  ======  =========  =======  ===========  =============
SEED_ENTRIES    cells   logic      buffers  registers    area um2
==============  ======  =========  =======  ===========  =============
256             30,680  29,736     935      4,669        1,533,360
512             31,344  30,358     977      4,668        1,538,646
1,024           32,219  31,064     1,146    4,667        1,546,764
==============  ======  =========  =======  ===========  =============

The areas include the seven SRAMs (1,050,717 um2). 1,024 entries come
nearest the planned size, so the RTL now sets ``SEED_ENTRIES = 1024``. The
root and quotient are exact at every size, and the depth does not change.

Cells by unit, from the second synthesis run that keeps the units apart
(``build/psi/1_synth_units.txt``). The first synthesis, at the planned 256
entries:

=================  ======  =======  ============
unit               logic   buffers  area um2
=================  ======  =======  ============
u_albedo_slope     10,081  370      139,302
u_normal           9,814   265      123,111
u_linebuf          3,623   435      990,117 (6 SRAMs)
u_registration     2,973   32       42,702
u_integrator       2,288   90       187,919 (1 SRAM)
u_ring_node        685     23       22,092
u_output           516     36       16,253
u_config           512     0        20,413
top and resets     41      58       1,141
=================  ======  =======  ============

The same count at 1,024 entries, after the table size was set:

=================  ======  =======  ============
unit               logic   buffers  area um2
=================  ======  =======  ============
u_albedo_slope     11,475  559      153,199
u_normal           9,795   254      123,185
u_linebuf          3,551   424      989,329 (6 SRAMs)
u_registration     2,903   29       42,245
u_integrator       2,279   90       187,943 (1 SRAM)
u_ring_node        700     23       22,248
u_output           517     34       16,261
u_config           500     0        20,292
top and resets     55      52       1,152
=================  ======  =======  ============

Against the plan's estimate (30,500 in all), the normal solve is 2,800 over
(three sums of 24 partial products each on 30 bits) and the line buffers are
close. The larger tables add about 1,400 cells to the albedo and slope unit;
the other units move by a few dozen as synthesis lays them out afresh.

Synthesis reports a worst slack of -1.56 ns by its fan-out wire estimate,
before any repair. The placed design (run 002) has positive slack, so this
figure only ranks paths: the worst are the fraction dividers and the
quotient's correction step.
