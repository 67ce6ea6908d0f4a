Run 011: first layout and sign-off of the 140 MHz grade
=======================================================

The grade's first pass through the whole flow, in the working tree of
commit ``19f7918`` (``make GRADE=psi140 layout layout-fill``), then
``signoff run signoff/psi140.toml``. The floorplan took the 1.1 die and
core and placed the 129 pins from ``doc/pin_order.txt``. Everything else
ran with the 1.x settings but the 0.6 ns SRAM clock lead.

Flow figures by stage, slow-corner setup and fast-corner hold in ns:

==============================  =======  =======  =======  ===========
stage                           setup    hold     loop     overflow
==============================  =======  =======  =======  ===========
placement (ideal clocks)        -0.224   --       +0.591   --
clock tree and repair           +0.081   +0.100   +0.51    --
global route                    +0.126   +0.031   +0.57    0 gcells
hold ECO, extracted             +0.129   +0.100   +0.47    --
fill stage, extracted, fill     +0.086   +0.103   +0.43    --
==============================  =======  =======  =======  ===========

At placement the only failing group was the SRAM read into the
previous-row read registers (-0.22 ns), which the clock tree's lead then
covers: the SRAM clock pins came out 0.58 to 0.66 ns ahead of their read
registers at the slow corner. The router ended with 0 violations, and the
hold ECO added 234 buffers.

Worst slack by path class on the filled layout, against release 1.1 at
115 MHz on the same basis (``make FINAL_STAGE=7_fill path-classes`` of
each grade, the flow's extraction with fill):

========================  ===============  ===============
class                     115 MHz (009)    140 MHz
========================  ===============  ===============
``pix_`` inputs           +3.26            +1.85
``res_`` outputs          +1.97            +0.51
``res_ready``             +1.51            +0.12
integration loop          +1.49            +0.43
registration divider b    +1.45            +0.33
registration divider c    +1.38            +0.27
albedo sum                +1.40            +0.09
SRAM read                 +1.50            +0.26
SRAM inputs               +4.10            +2.43
all paths                 +1.38            +0.09
========================  ===============  ===============

The architecture's table expected -0.18 ns for divider c, -0.16 ns for
the albedo sum and -0.07 ns for the loop without change. Synthesis and
repair at 7.14 ns recovered more than the 0.2 ns that the plan budgeted.

The sign-off ran 17.7 minutes, its largest process at 5.9 GB, and ended
``SIGNOFF FAIL psi140: 29 passed; failed: electrical, faults, record``,
with setup +0.079 ns (``res_ready`` to the head register's clock gate) and
hold +0.071 ns:

::

    FAIL  electrical   18 of 19 items passed, 56 s
            fail port_buffers: 24 ports meet logic with no buffer or pad between: res_albedo[0], res_albedo[10], res_albedo[3], res_albedo[5], res_albedo[6] and 19 more
    FAIL  faults       6 of 7 items passed, 49 s
            fail scan_chain_swapped: the command exited with 2 and did not print 'SCAN FAIL chain 3'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for psi140: run once with --record, and commit it

Causes and fixes:

* ``port_buffers``: the result-stream registers drove their pins directly.
  In release 1.x every output had a buffer only because hold repair had
  put one there, and the grade's hold repair did not. The grade now
  buffers its output ports ahead of the clock tree (``port_buffers`` in
  ``flow/psi140.tcl``); the 1.x setting stays, so 1.x rebuilds unchanged.
* ``scan_chain_swapped``: the planted fault swaps the scan data of two
  flops of chain 3. In this netlist both nets had escaped names, and the
  swap left one without the white space that ends it, so the simulator
  stopped on a syntax error instead of failing the chain.
  ``scripts/scan_chains.py`` now keeps the white space, and the fault
  prints ``SCAN FAIL chain 3: 262 of 553 bits wrong``.
* ``record``: the grade had no row yet. Run 012 records it.
