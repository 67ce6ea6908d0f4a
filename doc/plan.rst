Photometric-stereo surface imager: specification
=================================================

The imager (level and top module ``psi``) takes the pixel stream of one
line-scan camera whose lines are lit in turn by three strobes, and returns one
row of surface height and albedo for every line it receives. It is one flat
hard macro on IHP SG13G2 with seven 512x64 single-port SRAMs, timed at
115 MHz (8.70 ns) at the slow corner. A configuration ring running on its own
20 MHz clock loads the lighting matrix, the leak and the line length.

Ports, registers, the ring frame and the outcome of every collision are in
``interface.rst``. This page gives the function, the formats, the pipeline,
the memories, the floorplan and the clocking.

Lines and rows
--------------

Lines are numbered in arrival order. Line ``k`` carries a strobe ID ``s(k)``
(0, 1 or 2), a 24-bit encoder stamp ``t(k)`` and ``N`` pixels ``I(k, x)``,
where ``N`` is the configured line length. While line ``k`` arrives, the block
produces the row for line ``k-2``. The three strobes of that row are taken as
follows.

========  ================  =============================================
role      line(s)           intensity at pixel ``x``
========  ================  =============================================
a         ``k-2``           ``I(k-2, x)``
b         ``k-4``, ``k-1``  ``interp(I(k-4, x), I(k-1, x), fb)``
c         ``k-3``, ``k``    ``interp(I(k-3, x), I(k, x), fc)``
========  ================  =============================================

In rotation, ``s(k-1) = s(k-2)+1`` and ``s(k) = s(k-2)+2`` (modulo 3), so the
three roles cover the three strobes. The intensity vector of the row is
ordered by strobe ID: ``v[s(k-2)] = a``, ``v[s(k-1)] = b``, ``v[s(k)] = c``.

Fractions
~~~~~~~~~

Stamp differences are taken as signed 24-bit numbers,
``d(p, q) = ((t(p) - t(q)) mod 2^24)`` read as two's complement. Then

* ``fb = frac(d(k-2, k-4), d(k-1, k-4))``
* ``fc = frac(d(k-2, k-3), d(k, k-3))``
* ``frac(n, m) = 0`` if ``m <= 0``, otherwise
  ``min(255, max(0, floor(256 n / m)))``.

For example stamps 1000, 990, 980, 970, 960 for lines ``k-4`` to ``k`` (a
train backing up) give ``d(k-2, k-4) = -20`` and ``d(k-1, k-4) = -30``, so
``fb = 0``. Equal stamps give ``fb = 0``. A stamp that wraps from 16,777,210
to 6 is a difference of +12.

Interpolation
~~~~~~~~~~~~~

``interp(old, new, f) = (old * (256 - f) + new * f + 128) >> 8``, with ``f``
in 0 to 255. The result is 12-bit unsigned and never exceeds 4,095.

Normal solve
~~~~~~~~~~~~

The coefficient matrix ``M`` holds nine signed 16-bit values with 12
fractional bits, ``M[r][c]`` for row ``r`` (0 = x, 1 = y, 2 = z) and column
``c`` (strobe ID). For each component,

``acc[r] = M[r][0] * v[0] + M[r][1] * v[1] + M[r][2] * v[2]`` (exact, signed)

``n[r] = sat16((acc[r] + 2048) >>> 12)``

where ``>>>`` is an arithmetic shift (floor) and ``sat16`` clamps to
-32,768 to 32,767. We write ``nx = n[0]``, ``ny = n[1]``, ``nz = n[2]``.

Albedo and slopes
~~~~~~~~~~~~~~~~~

* ``S = nx^2 + ny^2 + nz^2``, unsigned 32-bit (at most 3 * 2^30).
* ``albedo = min(4095, floor(sqrt(S)))``.
* If ``nz <= 0``: ``p = q = 0``.
* Otherwise ``p = sat16(trunc(256 * (-nx) / nz))`` and
  ``q = sat16(trunc(256 * (-ny) / nz))``, where ``trunc`` rounds toward zero
  and ``-nx`` is formed at 17 bits, so ``nx = -32768`` gives +32,768.

``p`` and ``q`` are slopes with 8 fractional bits.

Height
~~~~~~

``h(x) = sat16((L * (h_left + h_up) + 256 * (p + q) + 256) >>> 9)``

with ``L`` the unsigned 8-bit leak, ``h_left = h(x-1)`` of the same row and
``h_left = 0`` at ``x = 0``, and ``h_up`` the height at ``x`` in the previous
row that the block produced. ``h_up = 0`` for the first row after a fill
starts (see below) and, from release 1.3 on, for the first row queued after
a restart (see "Release 1.3"). All sums are exact; the largest magnitude
before the shift is below 2^25.

The result row is ``(h(x), albedo(x))`` for ``x = 0 .. N-1``, in order, with
``res_last`` on ``x = N-1``.

Fills, breaks and flags
~~~~~~~~~~~~~~~~~~~~~~~

A *fill* is a run of lines in rotation. Line ``k`` continues the fill when
``s(k) = s(k-1)+1 (mod 3)``, neither ID is 3, line ``k-1`` was neither short
nor long, no overrun restart is due, ``k`` has the length of line ``k-1``,
and ``k`` is not the first line after a reset. Otherwise line ``k`` starts a
new fill. The row for line ``k-2`` is produced when lines ``k-4`` to ``k`` all lie
in one fill, so the first four lines of a fill produce no row. The last two
lines before the input stops produce no row until more lines follow.

A line whose strobe does not continue the rotation sets the sticky flag
*rotation break* (ID 3 included, and so is the line after it). The first
line after reset, or whose length differs from that of the line before it,
starts a fill without a flag.

The line length ``N`` is a multiple of 4 from 16 to 2,048. A line ends at the
next ``pix_first``. A line with fewer than ``N`` pixels is *short*: it is read
as if padded with zero pixels to ``N``, the flag *short line* is set, and the
next line starts a new fill. Pixels after the ``N``-th are dropped; such a
line is *long*, sets the flag *long line* at its first dropped pixel, and
the next line starts a new fill. The short or long line itself is still
used by the row that was already queued with it (row ``k-2`` when line
``k`` is the bad one).

``pix_valid`` may drop anywhere inside a line. Pixels are counted only when
``pix_valid`` is high; ``pix_first`` counts only with ``pix_valid``.

Overrun
~~~~~~~

Processing may fall behind the input while ``res_ready`` is low. An
*overrun* is a write of a line into a word that a queued row, or a row in
progress, has not read yet. A row is in progress from the cycle its read
lanes take it, so up to two rows (one in the unpack stage, one being
prefetched) can be in progress. On an overrun the flag *overrun* is set, the
rows in progress are finished with their full length (their pixel values are
then undefined), the queued rows that no lane has taken are discarded, and
no row is queued until the rows in progress have ended. The first line that
starts after that starts a new fill. Rows that complete before the overrun
are exact.

Configuration in force
~~~~~~~~~~~~~~~~~~~~~~

The matrix, the leak and the line length form one configuration *set*. An
apply on the ring copies the set to the core (see ``interface.rst``). The
set in force for a line is the last one that the core captured before the
line's first pixel. The row for line ``k-2`` uses the set in force for line
``k``. A line whose length differs from that of the line before it starts a
new fill, without a flag.

Throughput
~~~~~~~~~~

With ``res_ready`` high and 2,048-pixel lines back to back, the last pixel
of row ``k-2`` leaves at most 2,100 cycles after the first pixel of line
``k`` enters. That is a latency of at most 52 cycles from a pixel's arrival
to its row's output, prefetch and chase included, and carries 50 kHz lines.

Pipeline
--------

Every processing stage moves one pixel slot per clock. A slot carries a
valid bit, the row-start marker (first pixel), the row-end marker (last
pixel), the configuration bank and the first-row flag. Each stage takes the
row's values (fractions, strobe order, bank) when the row-start marker
passes, so a row that lags the input by up to two lines keeps its own
values.

========================================  ======  ===========================
stage                                     cycles  module
========================================  ======  ===========================
input register and framing                1       ``psi_linebuf``
packing, held write, SRAM write           2       ``psi_linebuf``
chase read, read register, prefetch       3       ``psi_linebuf``
unpack (4 pixels per word)                1       ``psi_linebuf``
interpolation                             2       ``psi_registration``
normal solve                              3       ``psi_normal``
squares, root, reciprocal, quotients      9       ``psi_albedo_slope``
integrator input ``C``                    2       ``psi_integrator``
integration loop                          1       ``psi_integrator``
result FIFO, head register                2       ``psi_output``
========================================  ======  ===========================

From a word's fourth pixel at the pins to its first pixel leaving the
unpack stage takes 6 cycles, and the fourth pixel leaves 3 cycles later. The
slot then needs 19 more cycles to the output pins, so the last pixel of a
row leaves about 29 cycles after the last pixel of its newest line arrives,
against the 52 allowed. The margin absorbs arbitration waits (one cycle per
word at most) and the prefetch refill.

Integration loop
~~~~~~~~~~~~~~~~

``L(h_left + h_up)`` is split as ``L h_left + L h_up``, which is exact in
integers. ``C = L h_up + 256 (p + q) + 256`` is formed in the two stages
before the loop. The loop holds one 16-bit register ``h``. Inside it are the
radix-4 Booth partial products of ``h`` with ``L`` (five of them, ``L``
recoded once per configuration, so the selects are static registers), a
carry-save tree of the five partial products and ``C``, a 26-bit adder, the
shift by 9 and the saturation. ``h_left`` is zeroed at row start by forcing
the partial-product selects to zero, so no multiplexer stands in the loop.
The loop register loads only on valid slots. The loop carries no timing
exception, and its slack at the slow corner is recorded for every run.

Multipliers
~~~~~~~~~~~

The nine coefficients are static between applies, so each is recoded into
eight radix-4 Booth digits once per configuration bank. Each intensity then
drives partial-product selectors only. The three registered intensities
would fan out to 9 multipliers x 8 partial products (about 48 loads a bit),
so each multiplier takes its own registered copy. The recoding and the
removal of the sign-extension bits follow *VHDL Based Modeling and Design of
Parameterizable Multipliers for Testability*, sections 2.4 (Modified Booth
Algorithm) and 2.5 (Removal of Sign-Bit Extension Circuitry). The partial
products are summed by a carry-save tree and one carry-propagate adder, as in
*A Novel Technique for Fast Multiplication*, section 2 (Basic Design).

Albedo and slope unit
~~~~~~~~~~~~~~~~~~~~~

The root and the reciprocal each start from a seed table of
``SEED_ENTRIES`` entries (a power of two from 64 to 1,024) and end with an
exact correction step, so both results are the exact truncations defined
above for every table size, and the depth (9 cycles) is the same for every
size. Only ``S < 2^24`` needs a root; larger sums give 4,095.

Backpressure
~~~~~~~~~~~~

``psi_output`` holds an eight-entry result FIFO ending in a head register
that drives the ``res_`` pins. ``res_ready`` from the pin loads the head
register directly (load when ``res_ready`` is high or ``res_valid`` is low),
so a word moves on exactly the edge where valid and ready are both high. A
registered copy of ``res_ready`` is used only to refill the FIFO and to
compute the stall.

The processing pipeline stalls as a whole while the FIFO is nearly full.
The stall is a register, copied once more into one register per unit, so
every unit sees it at the same edge. A stall holds every processing register
(the unpack stage, the SRAM read consumption, all arithmetic stages and the
integration loop) by clock gating. With the stall taking effect 3 edges after
the push that crosses the threshold, the FIFO threshold is at most
``8 - 3 - 1 = 4`` entries. The input side (framing, packing, SRAM writes,
prefetch fills) never stalls.

Memories
--------

All seven SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper
``psi_sram_512x64``, which ties the BIST inputs low and ``A_DLY`` high, and
has a positive write mask.

* Line SRAMs 0 to 5 hold one line each, four 12-bit pixels per word
  (pixel ``4w+j`` in bits ``12j+11 .. 12j``; bits 63 to 48 are zero). Line
  ``k`` is written into SRAM ``k mod 6`` counted from the first line after
  reset; buffers go round robin by arrival, so they always hold the last two
  lines of each strobe while the rotation holds. The mask is tied to bits 47
  to 0.
* The previous-row SRAM holds four 16-bit heights per word (pixel ``4w+j``
  in bits ``16j+15 .. 16j``). Its mask is tied to all ones.

Every SRAM is arbitrated each cycle: a pending write goes first, and a read
goes in a cycle with no write. A write never asserts ``A_REN``. The writer
produces at most one word in four cycles and never stalls. Each read lane
keeps a two-word prefetch buffer, so a read that is deferred by a write never
reaches the pipeline. Line ``k`` is read by its row while it is written: the
lane for line ``k`` reads word ``w`` only once word ``w`` is written, or once
the line has ended short (the word then reads as zero). A row held by
``res_ready`` can outlive line ``k`` in its SRAM: once a newer line starts
there, the lane keeps line ``k``'s word count and reads the words that it
still needs from the SRAM, and a write of the newer line into one of those
words is an overrun. The previous-row
SRAM is read for ``h_up`` ahead of the integrator, and each word is read for
row ``r`` before row ``r`` overwrites it. SRAM read data is registered in the
cycle after the read.

Row descriptors
~~~~~~~~~~~~~~~

At the start of line ``k``, when lines ``k-4`` to ``k`` lie in one fill, a
descriptor for row ``k-2`` is pushed into a three-deep queue. It holds the
buffer of line ``k`` (the other four follow round robin), ``s(k-2)``, ``fb``,
``fc``, the configuration bank, the line length and the first-row flag. The
read lanes start on the next descriptor as soon as they have issued every
read of the current row, so the prefetch buffers are full when the row
changes. The unpack stage takes the row when the previous row has left it and
the row's fractions have arrived. Without that overlap the refill after each
row change would add about 4 cycles of lag per row with lines back to back,
and the lag would grow until an overrun. ``fc`` needs ``t(k)``, which arrives with the first pixel of
line ``k``; its divider gives two quotient bits a cycle and finishes in 6
cycles, before the first word of line ``k`` can be read.

Floorplan
---------

The outline is fixed at RTL freeze from the measured cell area: a rectangle
twice as wide as high at 53% utilization. The first cut below follows the
estimate of 650,000 um2 of cells after scan, clock tree and repair, plus
1,050,700 um2 of SRAMs. ``(650,000 + 1,050,700) / 0.53 = 3.21 mm2``, which
gives a core of about 2,530 x 1,265 um.

* The six line SRAMs (784.48 x 191.34 um each) stand in the west two thirds
  in three tiers of two. The north tier faces south, the south tier faces
  north, and the middle tier has one SRAM facing each way, so each of the two
  horizontal channels between tiers holds three pin edges with their read
  and write registers, address lines and hold buffers.
* A 60 um column along the west edge joins the channels and holds the input
  register and the packer, next to the ``pix_`` pins at mid-height.
* Role select, interpolators and normal solve sit in the east halves of the
  channels, next to the read registers. The channel height is sized for them.
* The east region holds the root, reciprocal and quotient logic, the
  integrator beside the previous-row SRAM (turned 90 degrees to stand
  upright), the result FIFO against the east edge at mid-height beside the
  ``res_`` pins, and the ring node against the north edge beside the
  ``ring_`` pins.
* Scan ports are on the south edge. Macro halos are at least 20 um.
* The west column beside the middle tier is a soft placement blockage. It
  carries the vertical wires between the two channels, and logic placed
  there took their tracks.

The three tiers take 3 x 191.34 = 574 um of height, which leaves about
690 um for two channels and the edge margins at a core height of 1,265 um.

``scripts/outline.tcl`` fixes the outline from the synthesized cell area:
that area times 1.16 (scan flops, ties and repair), plus the SRAMs, divided
by 0.53, on a 2:1 rectangle. At 1,024 seed entries the cells take
496,189 um2, which gives a die of 2,509.92 x 1,254.96 um and a core of
2,489.76 x 1,232.28 um. Each channel is then about 310 um high, and the
placed design reaches 53.7% (``runs/002-placement.rst``).

Size
~~~~

The block is planned at about 32,000 cells, and two counts hold it there.
The sign-off command's size check reads the locked ``cells = 64000`` as a
ceiling at twice the planned size, because synthesis settings alone can move
the count by half. The planned size itself is held by our own count at the
first synthesis: ``make synth`` prints the cell count, and the seed tables of
the root and reciprocal were sized from it. At 1,024 seed entries synthesis
gives 32,212 cells, the nearest to 32,000 of the sizes tried (30,680 at 256
entries and 31,344 at 512, ``runs/001-synthesis.rst``).

Power
~~~~~

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. TopMetal1 carries the block's supply pins, which the chip top reaches
from TopMetal2. Metal5 straps cross the SRAMs' vertical Metal4 supply pins;
VDD! is a 39 um band at the pin edge, so the strap pitch and offset cross it
in every orientation. The upright previous-row SRAM has horizontal Metal4
supply pins, parallel to the Metal5 straps, so it is fed by TopMetal1 straps
through via stacks on Metal5 patches over each of its pins, one strap inside
its VDD! band. Signals route on Metal2 to Metal5.

A cell may see at most 3% of the supply in static drop on each rail, the
drops of the chip top's grid and of the block's grid together. The block's
own share is 0.5%, from its TopMetal1 straps to the cells, and the rest is
the top's. The block is judged with feeds where TopMetal2 straps every
300 um, with TopVia2 on every crossing, meet its TopMetal1 straps. It
measures 0.077% there at the supply figure of 48.3 mW (0.068% at the
whole-run average of 25.8 mW), and the margin up to 0.5% covers sparser
top straps and the static activity (``doc/integration.rst`` gives the split and the
figures).

The SRAMs set most of the block's running power, and their share follows
from the algorithm. With rows streaming, every four-pixel word makes six
reads (the five line-buffer lanes and the previous row) and two writes (one
line buffer and the previous row). At the Liberty's typical energies of
68.9 pJ a read and 80.0 pJ a write that is 573.4 pJ per four cycles:

=================================  =========  =========
SRAM share, rows streaming         8.70 ns    7.14 ns
=================================  =========  =========
lines back to back (2,048 cycles)  16.5 mW    20.1 mW
lines at 2,076 cycles              16.3 mW    19.8 mW
=================================  =========  =========

The SRAMs' data, address and enable inputs add about 6% to this, since the
line buffer drives one write bus into all six line SRAMs. Measured over rows
1 to 5 of the workload, whose lines come back to back, the accesses give
16.45 mW and 20.04 mW and the inputs 0.93 mW and 1.14 mW (run 021). The
logic adds 30.9 mW at 8.70 ns and 38.2 mW at 7.14 ns over the same window,
so the supply figure is 48.3 mW and 59.3 mW. The whole-run average of the
workload, 25.9 mW and 31.8 mW, starts from empty and is not a budget
(``doc/integration.rst``, Supply power).

Routing
~~~~~~~

Global routing must end without overflow before detailed routing starts,
and a run that still overflows stops there. The via stacks from the
TopMetal1 straps down to the rails take about half of the vertical tracks in
the gcells below each strap. Where a crowded patch of cells meets such a
column and a route exceeds the capacity, the gcell gets a placement
blockage that moves its cells out, the cells within one gcell of it get two
sites of padding on each side, all are legalized again, and the design is
routed again. Hold is repaired after the clock tree and on the global routes
with a margin of 0.1 ns, and the routed database still loses about 0.06 ns
against the global-route estimate. So an ECO stage repairs hold once more on
the extracted routed database, with a margin of 0.06 ns, and routes only the
nets that it changed.

Clocks and resets
-----------------

==============  ===========  =======================================
clock           period       registers
==============  ===========  =======================================
``clk``         8.70 ns      every core register and the SRAMs
``ring_clk``    50 ns        the ring node's ring-side registers
==============  ===========  =======================================

The two clocks are asynchronous. In mode ``shift`` both run at 20 MHz with
``scan_en = 1`` and ``scan_mode = 1``.

Corners
~~~~~~~

Setup is closed at the slow corner and hold at the fast corner; the typical
corner serves power. Each corner pairs the kit's cell view with the SRAM
view nearest to it:

========  ==========================  ==========================================
corner    cells                       SRAMs
========  ==========================  ==========================================
slow      ``slow_1p08V_125C``         ``slow_1p08V_125C``
typical   ``typ_1p20V_25C``           ``typ_1p20V_25C``
fast      ``fast_1p32V_m40C``         ``fast_1p32V_m55C``
========  ==========================  ==========================================

The kit ships the SRAM's fast view only at -55 C, so at the fast corner the
SRAMs are 15 C colder than the cells. Their clock to output is then a little
earlier than at -40 C, which is pessimistic for hold on the paths out of the
SRAMs. For the SRAMs' own input hold times the kit gives no direction, which
is one reason to keep hold margin at the fast corner: the routed database
holds at least 0.05 ns there, the SRAM inputs included. Extraction is
nominal, with the capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast corner, in the flow and at sign-off alike.

The clock tree of ``clk`` brings the ``pix_`` and ``res_`` port registers,
at opposite ends of the die, within 300 ps of the mean register arrival
(500 ps allowing for the SRAMs). The SRAM clock pins run about 0.3 ns ahead
of their read registers, which gives the read path (6.3 to 6.7 ns from clock
to data at the slow corner) the margin it needs. Each SRAM clock pin has a
buffer of its own, fed from a net of the tree that serves no other SRAM. In
turn, each SRAM takes the free net and the buffer size that bring its pin
nearest its lead.

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. In ``scan_mode`` the synchronizers are bypassed, so the reset ports
drive the registers directly. What each reset does alone, and its minimum
length, are in ``interface.rst``.

Every register that holds its value is clock gated (``psi_clock_gate``, an
``sg13g2_slgcp_1``), and ``scan_en`` opens every clock gate. The block has
full scan: eight chains in ``clk`` and one in ``ring_clk``, stitched by
placement.

Unit boundaries
---------------

``psi`` instantiates the units below and the stall copies. Buses are
little-endian; all signals are in ``clk`` unless named ``ring_``.

``psi_linebuf`` (line-buffer manager) takes the pixel ports, frames lines,
writes the six line SRAMs, keeps the descriptor queue and the fill count,
reads and unpacks the five lines of the current row, and raises the flags
rotation break, short line, long line and overrun. To the registration unit
it gives ``line_start`` (one cycle, a line was accepted), ``line_stamp``
and a ``row_queued`` strobe; it takes ``frac_valid``, ``frac_b`` and
``frac_c`` for the descriptor just pushed. Its output slot is ``valid``,
``first``, ``last``, ``bank``, ``first_row``, ``strobe_a`` (2 bits),
``frac_b``, ``frac_c`` and five 12-bit pixels for lines ``k-4`` to ``k``.

``psi_registration`` computes the fractions from the stamp history and
interpolates; its slot carries ``v0``, ``v1``, ``v2`` ordered by strobe ID.

``psi_normal`` gives ``nx``, ``ny``, ``nz``; ``psi_albedo_slope`` gives
``albedo``, ``p``, ``q``; ``psi_integrator`` gives ``height`` and ``albedo``
with ``last``, and owns the previous-row SRAM; ``psi_output`` holds the FIFO
and the head register and makes ``stall``.

``psi_config`` holds the two configuration banks in ``clk``, the capture
from the ring side and the status send. The Booth recoding of a bank's
coefficients and leak is done in ``psi_normal`` and ``psi_integrator`` when a
row of that bank starts.
``psi_ring_node`` holds the ring protocol, the registers, the applied set and
the status in ``ring_clk``. The crossings between them use ``psi_sync`` and
held data as described in ``interface.rst``.

Speed grade at 140 MHz
----------------------

The same design is hardened a second time for a faster camera. With a
140 MHz pixel clock (7.14 ns) a 2,048-pixel line of 2,100 cycles takes
15.0 us, which is a line rate of 66.7 kHz, or a 2 mm strobe cycle at
160 km/h. The grade is a second hard macro for the same slot. It keeps the
RTL as frozen at ``e2541a6`` with 1,024 seed entries, the seven SRAMs, the
outline, and the pins with their shapes and order, so the chip top can
place either grade without rewiring. Its sign-off configurations are
``psi140`` (routed) and ``psi140_fill`` (with diodes and fill as in
release 1.1), and its build goes to ``build/psi140`` (``make GRADE=psi140``).

Only the core clock and what follows from it change. The outside parts of
the port budgets belong to the chip top (the deserializer's launch and
wire, the repeaters to the classifier) and do not speed up with the clock,
so the block keeps what the shorter period leaves:

===========================  ============  =============  =============
path                         outside       inside 8.70    inside 7.14
===========================  ============  =============  =============
``pix_`` inputs              3.90 ns       4.80 ns        3.24 ns
``res_`` outputs             5.65 ns       3.05 ns        1.49 ns
``res_ready``                5.65 ns       3.05 ns        1.49 ns
scan ports in ``func``       40%           5.22 ns        4.28 ns
``ring_`` ports, ``shift``   20 ns         unchanged      unchanged
===========================  ============  =============  =============

The setup uncertainty of 0.26 ns comes off each inside figure, which
leaves ``res_ready`` 1.23 ns to the head register's clock gate. Every
crossing bound is one core period, 7.14 ns, in both modes, and the top
applies the same bound to its wires to ``rst_n`` and ``ring_rst_n``.

Outline and pins
~~~~~~~~~~~~~~~~

The grade takes the die, the core and the pins of release 1.1 as given,
and from release 1.5 the 115 MHz grade does too (``flow/settings.tcl``).
Neither derives the outline from its own cell area, which a later
synthesis makes a little larger: at the 1.x formula 0.83% more cell area
would already give a die of 2,517.12 x 1,258.74 um, over the
specification's goal, and move the pin bands by 1.9 um. The floorplan
places each pin at the edge, layer and position that
``doc/pin_order.txt`` gives, with the shapes of release 1.1, and the
sign-off's ``[frozen]`` check compares the 140 MHz grade's pins, pin order
and outline with the filled 115 MHz layout. The macro places, channels,
grid and clock structure are those of release 1.1.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM's access at the slow corner is 6.42 to 6.66 ns, or 6.74 to
6.99 ns with the 5% late derate. With the read register's setup, the
uncertainty and the early derate on the capturing clock the read needs
about 7.6 ns from the SRAM's clock pin, so the SRAM clock pins run 0.6 ns
ahead of the mean of their read registers, against 0.3 ns at 115 MHz.
The SRAM inputs keep over 2 ns of setup, and their hold gains from the
larger lead. ``make GRADE=psi140 clock-report`` fails when a lead at the
slow corner is more than 50 ps short.

Few nets of the tree come early enough for this lead, and taken in turn an
SRAM can hold the only one near the next SRAM. So in this grade the nets
and buffer sizes of the seven SRAMs are chosen together, one SRAM to a net,
such that the SRAM furthest from its lead comes as near it as it can. A
late pin counts twice as much as an early one, since an early pin only
takes from the SRAM inputs' setup.

Timing closure
~~~~~~~~~~~~~~

Synthesis, placement, the clock tree and repair all run against 7.14 ns on
the unchanged RTL. At 115 MHz the deepest paths (the registration
dividers, the albedo sum, the loop) kept about 1.4 ns, so the shorter
period alone would leave them 0.1 to 0.2 ns short. Synthesis at 7.14 ns
builds them faster and recovers that. The result-stream pins get an output
buffer each, and hold is repaired at both corners after the tree and again
by the ECO on the routed database.

Power and drop
~~~~~~~~~~~~~~

Power rises about in step with the clock: the whole-run average of the
workload is about 31 mW against 25.8 mW, and the supply figure with rows
streaming 59.3 mW against 48.3 mW (run 021). The block's static drop stays
within its 0.5% share of the 3%, which the grade's limits hold as a bar.

RTL freeze
----------

The RTL is frozen at commit ``e2541a6``, after the first routed run and the
whole sign-off run (``runs/003-routed-signoff.rst``) called for no RTL change.
The outline freezes with it: a die of 2,509.92 x 1,254.96 um, twice as wide as
high, which ``scripts/outline.tcl`` derives from the measured cell and SRAM
area at 53% utilization. A later RTL change needs a reason from a report, a
review or a failing test.

Release 1.3: height restart and revision
----------------------------------------

From release 1.3 on, both grades have two additions to the interface, and
nothing else changes. Release 1.3 reached the released layouts as a
functional ECO (see "ECO of release 1.3" below), with the change as a
patch in ``eco/`` that the build applied to a copy of the frozen RTL.
Releases 1.3 and 1.4 were built that way up to commit ``d213be3``, where
their patches, scripts and rules still run; from release 1.5 ``rtl/``
holds both changes (see "Release 1.5").

Height restart
~~~~~~~~~~~~~~

The camera software restarts the height integration at a chosen line
without a core reset, for example at a rail joint or a switch, where the
surface changes abruptly and the leak would carry the old profile into
many rows. A core reset would do it too, but drops the rows in flight and
both configuration banks.

* ``control`` bit 1, *restart*, acts only together with an accepted apply,
  that is a write of 3. The applied set then carries a restart bit, set to
  the written bit 1, and the configuration transfer takes it to the core
  with the rest of the set (165 bits, restart in bit 164).
* Bit 1 without bit 0 does nothing. A refused apply does nothing either,
  whatever bit 1 is: it sets ``apply refused`` as before and leaves the
  applied set, restart bit included, as it was. ``control`` still reads 0.
* The core keeps one *restart armed* register in ``psi_config``. A capture
  of a set whose restart bit is 1 arms it. A capture of a set whose bit is
  0 leaves it as it is, so a second apply before the next row cannot drop
  an armed restart.
* The first row that the core queues from the capture on is a *first row*:
  it reads ``h_up`` as zero, exactly as the first row after a fill starts,
  and its push disarms the restart. In the capture cycle the restart goes
  straight to the descriptor, as the new line length does, so a line that
  starts in that cycle queues that first row. With the row for line
  ``k-2`` queued at the start of line ``k``, the first row is the first one
  that uses the new set.
* A row queued before the capture keeps its own first-row flag and bank,
  so rows lagging the input by up to two lines are as in release 1.2.
* ``rst_n`` disarms the restart. After a core reset the ring side sends its
  applied set again, restart bit included, and the first row after the
  reset is a first row anyway.
* Rows in which no restart falls, the fills, the flags, the overrun
  handling and every format are as in release 1.2.

Revision
~~~~~~~~

Address 14, ``revision``, is read only and reads 0x0103: bits 15:8 the
major release (1), bits 7:0 the minor (3). Writes to it are dropped, and
address 15 still reads 0. Each bit comes from its own pair of tie cells,
one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` behind a wrapper
``psi_revision_bit``, of which the one that gives the bit drives it. The
other cell of the pair is placed beside it and drives nothing, so that a
later release can change any bit in the metal layers alone.

RTL of the change
~~~~~~~~~~~~~~~~~

The patch touches four units. ``psi_ring_node`` decodes bit 1 of
``control``, keeps the restart bit in the applied set and reads
``revision``. The configuration transfer is one bit wider. ``psi_config``
holds the restart armed register, a plain register with a reset that holds
its value by feedback, and gives ``cfg_restart``, which is high while the
restart is armed and in a capture cycle of a set with the bit. In
``psi_linebuf`` the first-row flag of a pushed descriptor is that of a
fill start or ``cfg_restart``. The restart reaches the integrator only
through that flag, so nothing new enters the integration loop, the result
stream or any other path class of the 140 MHz grade's thin margins.

ECO of release 1.3
~~~~~~~~~~~~~~~~~~

Both grades are already placed by the chip top, so release 1.3 changes
their routed release databases (1.0's for 115 MHz, 1.2's for 140 MHz)
and keeps the outline, the pins, their order and the abstract. The build
first rebuilds each release database and checks its DEF against the hash
of its release (``runs/release-1.x.sha256``). One stage serves both grades
(``flow/eco1.tcl``, settings in ``flow/eco1_settings.tcl``):

#. The patch is applied to a copy of the sources, and the patched RTL is
   synthesized against the grade's constraints.
#. ``scripts/eco_cones.py`` compares the new netlist with the release's by
   register name. The registers of ``eco/registers.txt`` (the 16 bits of
   ``ring_out_data`` and the three descriptor ``first`` flags) and the
   registers that only the new netlist has (``cfg_data[164]`` and
   ``restart_armed``) get their data cones copied, down to the outputs of
   registers, SRAMs and input buffers of the release. The start cells that
   the old cones leave without load are swept. The used tie cell of each
   revision bit comes with its cone, and its partner is added beside it.
#. The new cells are placed from the mean place of their neighbours and
   legalized with every start cell locked, so no start cell moves. Loads
   past the Liberty fanout of eight go behind a buffer.
#. The spare groups of ``eco/spare_sites.txt`` are placed at the same
   sites in both grades, their inputs tied low by four ``sg13g2_tielo``
   of their own, eight inputs each.
#. Each new flop becomes a scan flop and goes into the chain of its clock
   just ahead of the nearest flop of that clock.
#. Only the nets whose pins changed are routed again. Hold is checked on
   the extracted routes at both corners of both modes and repaired where
   it falls below 0.05 ns.
#. The fill stage of release 1.1 follows (diodes, decap cells and fill).

Spare groups hold two each of ``inv_1``, ``nand2_1`` and ``nor2_1``, one
each of ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``buf_2``, two
``sdfrbpq_1`` and four tie cells. At 250 um pitch only 18 grid points fall
over logic, because the logic fills only the channels and the east region
(about 1 mm2), so the groups stand on a 185 um grid: 47 groups with 611
gates and flops (1.6% of the 38,000 standard cells of a release layout)
and 188 tie cells. ``scripts/spare_sites.py`` picks each cell's
site where both grades' layouts are free within 30 um of its group's
anchor.

Release 1.4: length refused and revision 0x0104
-----------------------------------------------

Release 1.4 adds one status flag and moves the revision to 0x0104, and
nothing else in the interface changes. The chip top already holds the
release 1.3 layouts with their base layers, so the change reaches both
grades in the metal layers alone, with the spare groups and revision tie
pairs that release 1.3 placed (see "ECO of release 1.4" below).

Length refused
~~~~~~~~~~~~~~

``apply refused`` (status bit 4) has two causes, a pending transfer and an
invalid line length. Software retries the first later, but must write a
new line length before it retries the second, and it cannot tell them
apart from bit 4 alone. Status bit 8, *length refused*, does that.

* Every apply (a write to ``control`` with bit 0 set) whose line length is
  invalid sets bit 8, whether a transfer is pending or not. Bit 4 is set
  as before, so an invalid length while a transfer is pending sets both.
* An apply refused only because a transfer is pending sets bit 4 alone.
* Bit 8 is sticky and cleared by writing 1 to it, like bits 4 to 0. A set
  in the same cycle as the write of 1 wins.
* ``ring_rst_n`` clears it, and ``rst_n`` alone leaves it as it is.
* Bits 15:9 of ``status`` still read 0.

In the ring node, bit 8 joins the sticky flags behind their clock gate.
The gate's enable already covers the set (an apply with an invalid length
is a refused apply) and the clear (a write to ``status``), so its
register needs no enable of its own:

.. code-block:: none

   flag8 <= (flag8 & ~(status_write & data[8])) | (apply_command & ~length_valid)

The read multiplexer gains bit 8 of ``status``. The revision wrapper's
values become 0x0104, that is bits 0 and 1 go to 0 and bit 2 to 1, and
the other 13 bits stay.

The change is a second patch in ``eco/``, ``release-1.4.patch``, applied
after the release 1.3 patch to the same copy of the sources. It covers
the RTL, the model, the unit tests and the bench. The frozen RTL and the
release 1.3 patch stay as they are, so releases 1.0 to 1.3 still rebuild
byte for byte.

ECO of release 1.4
~~~~~~~~~~~~~~~~~~

The chip top holds the release 1.3 layouts with their base layers, so
release 1.4 is made in metal alone. No cell is added, removed, moved or
resized, and Via4, Metal5 and the top metals stay as they are. The build
first rebuilds each grade's release 1.3 databases, routed and filled, and
checks their DEFs against the hashes that a clean build of the release
commit gave (``runs/release-1.x.sha256``). One stage serves both grades and
both starts (``flow/eco2.tcl``, settings in ``flow/eco2_settings.tcl``):

#. The mapping of the grade (``eco/mapping_psi.txt``,
   ``eco/mapping_psi140.txt``) names every connection: the spare cell and
   pin, the net of the grade's 1.3 netlist that it reads or drives, and
   its function. ``scripts/check_mapping.py`` checks it against that
   netlist before any run: every net exists or is a new ``eco2_`` net with
   one driver, no net goes past the Liberty fanout of eight, and every
   spare cell named is free.
#. The prune pass cuts each mapped pin from its old net (the group's tie
   net, the revision tie cell that lets go, the old scan neighbour) and
   routes those nets in a scratch session read from the DEF, where every
   other net is held as special wiring. The router only trims the wire
   that led to the cut pins. A net left with one pin loses its wire.
#. The connect pass joins the mapped pins on Metal2 and Metal3, again with
   every other net held. A net whose wire stays on Metal1 to Metal3 is
   routed as it is, and the router adds the new pins to it. A net that
   reaches higher (the flags' clock, ``scan_en``, ``line_length[11]``)
   keeps its wire as special wiring of its own, and its new pins are
   routed to a block pin placed on the nearest via of that wire.
#. ``scripts/def_splice.py`` puts each routed net into the DEF, and for a
   held net adds the new branch to its old wire. On the filled start the
   metal fill is taken out on Metal2 and Metal3 within 12 um of each changed
   net before the connect pass and put back there after it. Filler and
   decap cells stay.
#. The views are read from the spliced DEF: netlist, parasitics, timing of
   both modes at both corners, antennas and the router's DRC check.

The length check needs no net of its own in either grade. In the 115 MHz
grade it is built from ``line_length[11]``, the 1.3 nets that tell
``line_length[10:0]`` is not zero, that ``line_length[1:0]`` is zero and
that the length is at least 16, and the apply command. The 140 MHz grade
has other nets for the same terms (its step and minimum test is one net),
so its mapping differs. Spare group 40, about 25 um from the sticky flags
in both grades, takes the flag register and its logic. Group 44, beside
the port register of ``ring_out_data[8]``, ORs the read of bit 8 into that
register's data: a read of ``status`` leaves bit 8 of the release 1.3 word
at 0, so the OR changes nothing else.

The flag's flop (``spare_40_sdfrbpq_1_b``) takes the gated clock of the
sticky flags (``clknet_0__00465_``), the synchronized ``ring_rst_n`` of a
flags register, and the scan enable of a flags register. It enters the
``ring_clk`` chain right after ``flags[4]``, which is on the same gated
clock, so the shift hop into it needs no hold buffer, and the flop that
followed ``flags[4]`` now follows it. The first spare flop of group 40 was
not used, because a Metal2 wire of another net runs over its output pin.

Release 1.5: a new layout of both grades
----------------------------------------

Release 1.5 changes no rule of the interface and adds no feature. Its RTL
reads a held row's newest line as "Memories" states, loads the status word
only out of reset (``interface.rst``, "Status transfer"), and gives
``revision`` 0x0105.

The readers' state (a closed flag and a 10-bit word count for each of
the six line SRAMs) and the status load's reset flop are new registers, so
the change cannot be made in metal alone. Both grades are laid out afresh
from ``rtl/`` by the main flow, with the floorplan, pins, pin order and
outline of the releases before. The placement makes the spare groups and
revision pairs that release 1.3 added by its ECO:

* A spare group (the 17 cells of "ECO of release 1.3") stands at every
  point of a 185 um grid over the rows that is clear of the SRAMs and
  their 20 um halo and has at least 100 logic cells within 100 um. Its
  cells are made on the point after the timing-driven global placement,
  their inputs tied low by the group's four tie cells, and legalization
  places them within 30 um of it. They are then locked, on no scan chain
  and off the clock tree (``flow/spares.tcl``, ``flow/settings.tcl``).
* Synthesis keeps both tie cells of each revision bit. The floorplan names
  them ``revision_<bit>_high`` and ``revision_<bit>_low``, and placement
  stands the one that drives nothing beside its partner, so every bit can
  still change in the metal layers alone.
