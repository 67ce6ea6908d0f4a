Imager interface
================

This page gives what is seen at the ports and in the ring registers of
``psi``, fully enough to verify the block from outside. The function behind
it is in ``plan.rst``.

Ports
-----

==================  ===  =====  ====  ==========================================
port                dir  width  edge  meaning
==================  ===  =====  ====  ==========================================
``clk``             in   1      W     core clock, 8.70 ns
``rst_n``           in   1      W     core reset, active low
``pix_valid``       in   1      W     a pixel is on ``pix_data``
``pix_first``       in   1      W     first pixel of a line
``pix_data``        in   12     W     intensity, unsigned
``pix_strobe``      in   2      W     strobe ID, valid with ``pix_first``
``pix_stamp``       in   24     W     encoder stamp, valid with ``pix_first``
``res_valid``       out  1      E     a result is on ``res_height``
``res_ready``       in   1      E     the classifier takes the result
``res_height``      out  16     E     signed height
``res_albedo``      out  12     E     albedo
``res_last``        out  1      E     last pixel of a row
``ring_clk``        in   1      N     ring clock, 50 ns
``ring_rst_n``      in   1      N     ring reset, active low
``ring_in_valid``   in   1      N     a word from the previous node
``ring_in_data``    in   16     N     ring word
``ring_out_valid``  out  1      N     a word to the next node
``ring_out_data``   out  16     N     ring word
``scan_en``         in   1      S     shift enable; opens every clock gate
``scan_mode``       in   1      S     test mode; bypasses the reset synchronizers
``scan_in``         in   9      S     chain inputs (8 to 0 in ``clk``, 8 in ``ring_clk``)
``scan_out``        out  9      S     chain outputs
==================  ===  =====  ====  ==========================================

All inputs are sampled on the rising edge of their clock. In functional use
``scan_en`` and ``scan_mode`` are 0.

Pixel input
-----------

The camera cannot be stalled, so the pixel input has no ready. A pixel is
taken on every rising edge of ``clk`` with ``pix_valid`` high. ``pix_first``
with ``pix_valid`` starts a line and carries its strobe ID and stamp.
Pixels are ignored while ``rst_n`` or its synchronized release is low, while
the core holds no configuration, and until the first ``pix_first`` after
that. A pixel with ``pix_valid`` high and no line open is ignored.

Result output
-------------

A result moves on a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both high. While ``res_valid`` is high and ``res_ready``
low, the outputs hold. ``res_valid`` may rise whatever ``res_ready`` is, and
``res_ready`` may change in any cycle. Rows leave in order, each with exactly
``N`` results and ``res_last`` on the last. During reset ``res_valid`` is low.

Ring
----

Words pass from node to node around a ring in ``ring_clk``. A *frame* is two
words on consecutive cycles with ``ring_in_valid`` high: a header, then a
data word. Frames may follow each other without a gap. After a ring reset
the first valid word is a header, and words then alternate.

Header format:

=======  ==========  ==================================================
bits     field       meaning
=======  ==========  ==================================================
15:12    ``hop``     nodes still to pass; this node acts when it is 0
11       ``write``   1 write, 0 read
10       ``done``    set by the node that acted
9:4      reserved    passed on unchanged
3:0      ``addr``    register address
=======  ==========  ==================================================

Every word leaves on ``ring_out_valid``/``ring_out_data`` exactly one
``ring_clk`` cycle after it arrives. A header with ``done = 1`` passes
unchanged. A header with ``done = 0`` and ``hop > 0`` passes with ``hop``
decreased by one. A header with ``done = 0`` and ``hop = 0`` is executed:
it passes with ``done = 1``; a write takes the data word into the register
and passes the data word unchanged; a read replaces the data word by the
register's value. Reads of addresses without a register give 0, and writes
to them are dropped (the header still gets ``done``).

Registers
---------

All registers are in ``ring_clk`` and reset by ``ring_rst_n``.

=======  ===============  ====  =====  ================================================
addr     name             rw    reset  contents
=======  ===============  ====  =====  ================================================
0 to 8   ``coef0..8``     rw    0      ``M[r][c]`` at address ``3r + c``, signed Q3.12
9        ``leak``         rw    0      bits 7:0, ``L``; bits 15:8 read 0
10       ``line_length``  rw    0      bits 11:0, ``N``; bits 15:12 read 0
11       ``control``      w     0      bit 0: apply; bit 1: restart, from release 1.3 (reads 0)
12       ``status``       rw1c  0      see below
13       ``line_count``   r     0      lines accepted by the core, counted at their first pixel, modulo 2^16
14       ``revision``     r     --     bits 15:8 major, 7:0 minor; 0x0103 in release 1.3, 0x0104 in 1.4, 0x0105 from 1.5
=======  ===============  ====  =====  ================================================

Address 15 reads 0 and drops writes. Up to release 1.2, address 14 does
too. From release 1.3 on, writes to ``revision`` are dropped; its value
comes from tie cells and does not depend on either reset.

Status bits:

=====  ==================  =========================================================
bit    name                meaning
=====  ==================  =========================================================
0      rotation break      sticky; a line broke the strobe rotation
1      short line          sticky; a line had fewer than ``N`` pixels
2      long line           sticky; a line had more than ``N`` pixels
3      overrun             sticky; see ``plan.rst``
4      apply refused       sticky; an apply came while a transfer was pending, or with an invalid line length
5      configured          an apply has been accepted since the ring reset (read only)
6      transfer pending    a transfer of the applied set is in progress (read only)
7      core ready          the core holds a set, as last reported by the core (read only)
8      length refused      sticky; an apply came with an invalid line length (release 1.4 on)
=====  ==================  =========================================================

Writing 1 to bits 4 to 0 clears them, and from release 1.4 on to bit 8 as
well. A flag that is set by the core or by an apply in the same cycle as a
write clears it stays set. Bits 15:9 read 0, and so does bit 8 up to
release 1.3.

Bit 4 has two causes that software handles differently: a pending
transfer (retry the apply later) and an invalid line length (write a new
length first). From release 1.4 on, bit 8 tells them apart. Every apply
whose line length is invalid sets it, whether a transfer is pending or
not, and bit 4 is set as before. An apply refused only because a transfer
is pending leaves bit 8 as it is.

Configuration transfer
----------------------

An apply (a write of 1 to ``control`` bit 0) checks the line length (a
multiple of 4 from 16 to 2,048). If it is invalid or a transfer is pending,
the apply is refused and ``apply refused`` is set, and from release 1.4 on
an invalid length also sets ``length refused``. Otherwise the registers 0
to 10 are copied into the *applied set*, ``configured`` is set, and a
transfer of the applied set to the core starts (``transfer pending`` is 1
until the core's acknowledge has returned, so ``core ready`` can read 1 while
it is still 1). Later register writes do not change the applied set.

The applied set is held in registers without reset and is loaded only while
no transfer is in progress, so it is stable whenever the core may read it.
The transfer is a four-phase request and acknowledge through two-flop
synchronizers. The core captures the whole set in one cycle, only on its
synchronized request, into its free configuration bank. A bank is free when
no queued or running row uses it. The set is then in force from the next
line that starts (see ``plan.rst``). While no bank is free the core delays
its acknowledge, and the transfer stays pending.

After a core reset the core asks for a set (a level that the ring side
synchronizes). The ring side answers with a transfer of the applied set if
it is configured, and otherwise waits for an apply. A configured ring side
answers at once, so the core holds its set again within 8 ``ring_clk``
cycles after the reset ends.

Restart (release 1.3 on). A write of 3 to ``control`` is an apply with
restart. If the apply is accepted, the applied set carries a restart bit
of 1 (bit 164 of the transfer; a write of 1 gives 0), and the core arms a
restart when it captures that set. The first row that the core queues from
that capture on starts the height integration again: it reads ``h_up`` as
zero, as the first row of a fill does, and disarms the restart. A capture
of a set without the bit leaves an armed restart armed. A write of 2, and
a refused apply whatever its bit 1, change nothing but what release 1.2
changes. The set resent after a core reset carries the bit of the last
accepted apply; the first row after a core reset is a first row anyway.

Status transfer
---------------

The core sends its flags, whether it holds a set, and the line count to the
ring side by the same kind of handshake, from a held register without reset
that it loads only while the handshake is idle and never during a core
reset. The flags that the core raised since the last load are sent and then
cleared in the core; the ring side ORs them into its sticky bits and copies
the count. A status change reaches ``status`` and ``line_count`` within 12
``ring_clk`` cycles of the pixel or capture that causes it.

Resets
------

========================  =========================================================
event                     effect
========================  =========================================================
``rst_n`` alone           Core registers, line buffers, descriptor queue, FIFO and
                          both configuration banks are cleared; rows in flight are
                          lost and ``res_valid`` falls at once. The ring side keeps
                          its registers. After the release the core asks for a set;
                          a configured ring side sends its applied set. Pixels are
                          ignored until the core holds a set, and the next line
                          starts a new fill with ``h_up = 0`` in its first row.
                          From release 1.3 on it also disarms a restart.
``ring_rst_n`` alone      Ring registers, the configured bit and status are cleared;
                          ``ring_out_valid`` falls at once. The core keeps its banks
                          and keeps producing rows unchanged. A transfer in progress
                          gives the core either the whole previous applied set or
                          nothing, never a mixture, and no new transfer starts until
                          an apply after the reset. Status bit 7 and ``line_count``
                          show the core's values again within 12 ``ring_clk``
                          cycles after the reset ends.
both together             Both of the above.
========================  =========================================================

A reset is asserted asynchronously and released synchronously: the first
rising edge of a clock at which its logic acts is the third after the reset
port rises. On ``rst_n`` that edge may take a pixel with ``pix_first`` if the
core still holds a set, which it does not after a core reset, so the first
line after a core reset can start only once a transfer has completed. On
``ring_rst_n`` the first frame that is executed is one whose header arrives at
or after that third edge; words that arrive earlier are dropped and not
passed on.

Minimum lengths. Each reset must stay low for at least 4 ``ring_clk`` cycles
(200 ns, 23 ``clk`` cycles), with both clocks running. That covers the far
side's completion of an old handshake: a request or acknowledge that the
reset drops is seen by the other domain within 2 of its cycles plus one, so
after 150 ns at worst the far side has returned to idle before the reset
side can start a new transfer. The core's own pipeline and FIFO clear at the
assertion, so no longer reset is needed for them.

Collisions and order
--------------------

==========================================  ===============================================
case                                        outcome
==========================================  ===============================================
The row reads a word of the line that is    The read waits for the write of that word; the
being written (chase read).                 pixel is the one written. A word of a line that
                                            ended short reads as zero.
A read and a write meet on one SRAM in      The write goes first; the read goes in the next
one cycle.                                  cycle without a write. Neither is lost.
Previous-row SRAM: row ``r`` reads word     The read for row ``r`` always comes before row
``w`` (``h_up``) and writes word ``w``.     ``r`` writes that word; ``h_up`` is row
                                            ``r-1``'s height.
An apply while a row lags the input.        The lagging row keeps the bank named in its
                                            descriptor. The new set is captured into the
                                            free bank, or waits (transfer pending) until a
                                            bank is free.
An apply with restart while rows lag        The queued rows keep their first-row flags; the
(release 1.3 on).                           first row queued from the capture on, which is
                                            the first to use the new set, is a first row.
A line starts in the cycle in which the     That line's row, if one is queued, is the first
core captures a set with restart            row; the restart is then disarmed in the same
(release 1.3 on).                           cycle.
Two accepted applies, the first with        The restart stays armed until a row is queued.
restart, before the next row is queued
(release 1.3 on).
A second apply while a transfer is          Refused, ``apply refused`` is set, the pending
pending.                                    transfer goes on with the first set.
A ring read or write of a register that     The ring registers change only by ring writes
the core is updating.                       and status transfers; a read returns the value
                                            before the edge. A status flag set and cleared
                                            in one cycle stays set.
A ring write of a coefficient after an      The applied set keeps the values at the apply;
apply.                                      the write takes effect at the next apply.
``res_ready`` falls while ``res_valid``     No transfer; the head result holds.
is high.
A line starts while the queue is full.      Cannot happen without an overrun, which
                                            discards the queue (see ``plan.rst``).
==========================================  ===============================================
