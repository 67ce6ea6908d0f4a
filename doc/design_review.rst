Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, what changed, and the test or run that covers it. Bench runs are
named by their plusargs (``test=NAME``); layout runs are in ``runs/``.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``res_ready`` registered before the pop. With ready 1, 1, 0, 1 the head
       moves one edge late, so a word is lost at each falling edge of ready
       and sent twice at each rising edge. Rows lose their length and
       ``res_last`` moves.
     - high
     - The pin ``res_ready`` loads the head register directly (load when ready
       is high or valid is low). A registered copy only refills the FIFO and
       feeds the stall. The path has 2.79 ns at the east pins.
     - ``test=ready_random`` (single-cycle drops, bit-exact, pixels counted per
       row); routed slack of ``res_ready`` to the head register, +1.52 ns, and
       of every result output (``runs/005-paths.txt``).
   * - R2
     - Line SRAM with a fixed slot plan: word ``w`` written at ``4w+5`` and read
       at ``4w+6``. A 3-cycle stall moves every later read onto the write slot,
       so a write or a read is lost for the rest of the row. Gaps in
       ``pix_valid`` move the writer the same way.
     - high
     - Every SRAM is arbitrated each cycle: a pending write first, a read in a
       cycle without a write, a two-word prefetch per read lane, ``A_REN`` low
       on writes. The previous-row SRAM works the same way.
     - ``test=stalls`` (every stall length modulo 4, pixel gaps); the
       assertion in ``psi_sram_512x64`` that no cycle holds a read and a write.
   * - R3
     - At 50 kHz lines a 300-cycle ready drop makes row ``k-3`` end about 70
       cycles into line ``k``. Fractions, buffer roles and a new matrix or
       leak switched at line ``k``'s start corrupt its last pixels, and a new
       line length cuts the row short.
     - high
     - A three-deep row descriptor queue (buffer, strobe, fractions, bank, line
       length, first-row flag), taken at the processing's row start. A
       row-start marker switches each stage. Two configuration banks.
     - ``test=lag_apply`` (long ready drops across line starts, apply while a
       row lags), bit-exact.
   * - R4
     - Stall copies of different depth. Downstream stops one edge before
       upstream, so a pixel is lost when the stall starts and repeated when it
       ends.
     - medium
     - One stall register, copied once into every unit (same depth
       everywhere, SRAM enables and loop included). FIFO threshold at most
       ``8 - 3 - 1 = 4``.
     - ``test=ready_random``; the FIFO overflow assertion in ``psi_output``.
   * - R5
     - Throughput measured from a line's first pixel to its own row's last
       pixel. Row ``k-2`` is output during line ``k``, so that reads about
       6,700 cycles and fails a correct design.
     - medium
     - Measured from the first pixel of line ``k`` to the last pixel of row
       ``k-2``, lines back to back, ready high; at most 52 cycles of latency.
     - ``test=workload`` prints ``FIGURE line_cycles``, held to 2,100 by the
       specification's goal.
   * - R6
     - A ring-only reset in mid-traffic re-sent the ring's reset values, so the
       core took a zero matrix at the next line. An asynchronous ring reset in
       the core's capture cycle could mix old and reset values.
     - medium
     - The core's set changes only on an apply. The ring keeps a configured
       bit. After a core reset the core asks, and the ring answers only if
       configured. The core captures only on its synchronized request.
     - ``test=reset_ring``, ``test=reset_core``, ``test=reset_both``,
       ``test=ring_mix`` (rows after a ring reset in each cycle of a transfer
       follow the old set or the new set throughout), ``test=reset_phase``
       (the core first acts at the third edge after ``rst_n`` rises); the
       unit test of the ring node and configuration (reset swept over a
       transfer).
   * - R7
     - Stamps 1,000, 990, 980, 970, 960 (reversing train). Unsigned modulo
       differences give ``f = 255`` in place of 0; equal stamps give 0/0.
     - medium
     - Signed 24-bit differences, clamp to 0..255, ``f = 0`` for a zero or
       negative denominator, in the model and the RTL alike.
     - ``test=stamps``.
   * - R8
     - With interpolators and normal solve in the east region, that region
       held about 87% of the logic at about 65% local density, while the
       channels between the SRAM tiers held 8%.
     - medium
     - Role select, interpolators and normal solve in the east halves of the
       channels next to the read registers, channels sized for them, the
       previous-row SRAM upright in the east region.
     - Trial placement: density picture and utilization by region, east
       region at 31% (``runs/002-placement.rst``).
   * - R9
     - SRAM data and mask hold is 0.99 to 1.08 ns at the slow corner, not
       0.85. One delay cell sized for 0.85 leaves about -0.11 ns on about 700
       endpoints, and a repair at the fast corner alone never sees it.
     - medium
     - Hold repaired at both corners. The write mask is tied constant, so it
       needs no delay.
     - Hold on the SRAM inputs +0.17 ns at the slow corner and +0.04 ns at
       the fast one in the first routed run (``runs/003-routed-signoff.rst``),
       +0.28 ns and +0.10 ns after the hold ECO (``runs/005-closure.rst``).

Smaller points taken into the plan: albedo saturates at 4,095 and the sum of
squares is unsigned 32-bit; ``-nx`` is formed at 17 bits; the line length is a
multiple of four from 16 to 2,048, short lines are padded and long lines cut,
both flagged; bubbles carry a valid bit; the strobe-c divider gives two
quotient bits a cycle; every multiplier has its own copy of its intensity;
the seed correction covers 64 entries and the depth does not depend on the
table size; ``scan_en`` is the clock gates' test enable and ``scan_mode`` the
reset bypass; Metal5 straps cross each SRAM's 39 um VDD! band; the 3% static
drop is what a cell sees in total, of which the block's own share is 0.5%.

Not taken: sizing the seed tables to the smallest that meets timing. The table
size is the block's sizing parameter, set after trial synthesis to come
nearest the planned cell count.

Second review
-------------

A second reading of the plan, after the specification was written, found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After an overrun, later rows were built from overwritten lines and still
       left as valid. At 2,048-pixel lines back to back the lag never shrinks,
       so every later row was wrong, and a stall beyond 9,200 cycles brought a
       fourth descriptor to the three-deep queue.
     - high
     - On an overrun the row in progress is finished, the queued descriptors
       are discarded, none is queued until that row ends, and the next line
       starts a new fill. A fourth descriptor can no longer arise.
     - ``test=overrun`` (framing, flag, exact rows after the refill).
   * - S2
     - A ring-only reset during an apply: the request is already in the
       core's synchronizer when the ring registers clear, so the core loads
       zeros or a mixture as one set. Status had the same fault in the other
       direction.
     - high
     - Both directions send from a held register without reset, loaded only
       while the handshake is idle. The minimum reset length covers the far
       side's completion of the old request.
     - Unit test of the ring node and configuration (reset swept over every
       cycle of a transfer, bank checked old or new); ``test=ring_mix`` (the
       same sweep at the top, rows checked against the old and the new set);
       ``test=reset_ring``.
   * - S3
     - The core could receive register values that were written but never
       applied (a core reset while software was part way through a new set),
       and a second apply while no bank was free left the outcome open.
     - medium
     - Each apply copies the registers into an applied set on the ring side,
       which alone is sent, also after a core reset. An apply while a
       transfer is pending is refused and flagged in status.
     - ``test=ring`` (writes after an apply do not reach the core; refused
       apply flagged); ``test=reset_core``.
   * - S4
     - Horizontal Metal5 straps run parallel to the supply pins of the
       upright previous-row SRAM, so no regular pitch crosses all its pin
       strips.
     - medium
     - The upright SRAM is fed by TopMetal1 straps through via stacks on
       Metal5 patches over each pin, one strap inside its VDD! band.
     - ``make check-sram-supply`` counts every Metal4 supply strip of every
       SRAM and fails on one without a via of its own net (all 200 strips of
       each SRAM fed on the placed design; seen to fail with the upright
       SRAM's VDD vias removed); static drop 0.068% and every strip fed on
       the final layout (``runs/005-closure.rst``).


Speed grade at 140 MHz
----------------------

The plan for the 140 MHz grade was read against the requirements, both
limits files and the measured paths of run 009, looking for budget faults.
The rows G1 to G5 come from that reading. The later rows were found while
the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The 1.x floorplan derives the die from the synthesized cell area at
       53%. It gives 2,509.92 x 1,254.96 um only for 491,740 to
       500,288 um2 of cells. A grade 0.83% larger gets a die of
       2,517.12 x 1,258.74 um (3,168,400 um2, over the goal) with its pin
       bands moved 1.9 um, and a smaller one passes the goal with moved
       pins. The SRAM clock lead was a literal in the shared settings.
     - high
     - The grade takes the die, core and pins of release 1.1 as given
       (``flow/psi140.tcl``, pins from ``doc/pin_order.txt``). The goal
       bounds the die area from both sides. The shared scripts take the
       grade's values as variables whose defaults are the 1.x values.
     - ``[frozen]`` with ``pins``, ``pin_order`` and ``outline`` against the
       filled 1.1 layout in ``signoff/psi140.toml``; the die-area goal; the
       1.0 and 1.1 DEFs rebuilt from the grade's commit with the hashes of
       the release commits (``runs/release-1.x.sha256``, run 013).
   * - G2
     - The shift constraints bound both crossings with a literal 8.70 ns,
       while the grade's limits hold the longest ``set_max_delay`` to
       7.14 ns, so reusing them fails the sdc check in ``shift``. The
       integration notes gave the top 8.70 ns for its reset wires.
     - medium
     - Every crossing bound of the grade is one core period, 7.14 ns, in
       both modes (``constraints/psi140_shift.sdc``). The grade's notes give
       the top 7.14 ns.
     - The grade's whole sign-off: sdc, constrained and slack in ``shift``
       (runs 011 and 012).
   * - G3
     - The plan's table mixed the sign-off's extraction (without fill) with
       the flow's (with fill). On the filled basis the registration
       divider c stood at -0.18 ns and the albedo sum at -0.16 ns at
       7.14 ns, not -0.07 and -0.04, so the largest recovery is there and
       not in the loop.
     - medium
     - The table is on the filled basis throughout, and the plan budgets
       about 0.2 ns of recovery on the dividers and the albedo sum.
     - ``make GRADE=psi140 FINAL_STAGE=7_fill path-classes``: every class on
       the filled layout against run 009 (runs 011 and 012).
   * - G4
     - The grade's limits kept ``ir_drop_pct = 3`` while the plan gives the
       block 0.5% of the 3%. A grade at 2.9% would pass and add to the
       top's 2.5%.
     - medium
     - The grade's limits hold 0.5%. The measured 0.068% scales to about
       0.08%.
     - The grade's sign-off, check ir (runs 011 and 012).
   * - G5
     - Once the lock holds the grade's limits, a checkout of a 1.x release
       commit beside it fails the lock check for the missing file, so run
       009 cannot be repeated there with the lock.
     - medium
     - The 1.x verdicts are reproduced from the grade's commit, whose
       ``make signoff`` rebuilds and signs off all four configurations.
       Without the lock beside it a 1.x commit still builds and signs off
       alone.
     - The grade's release run (run 013).
   * - G6
     - The hand-off check took its clock periods from ``design.json``, so
       the grade's timing models would have been held to 8.70 ns: an
       insertion delay or output delay between 7.14 and 8.70 ns would pass.
     - medium
     - Each grade passes its own design file (``designs/psi140.json``) to
       the check.
     - ``make GRADE=psi140 handoff``, and its planted fault
       ``handoff_pin_renamed`` (run 012).
   * - G7
     - In release 1.x the result-stream outputs had a buffer at each pin
       only because hold repair had put one there. The grade's hold repair
       did not, so 24 outputs met logic with no buffer (sign-off,
       electrical, run 011).
     - medium
     - The grade buffers its output ports ahead of the clock tree
       (``port_buffers`` in ``flow/psi140.tcl``). The 1.x settings stay as
       they were, so their layouts rebuild unchanged.
     - The grade's sign-off, electrical ``port_buffers`` (run 012).
   * - G8
     - The SRAM clock lead, which the read path counts on, was only
       printed. A tree built with a smaller lead would show only as slack
       on the read path.
     - low
     - ``scripts/clock_report.tcl`` fails when a lead at the slow corner is
       more than 50 ps short of the setting.
     - The planted fault ``sram_lead_short`` in both grade configurations
       (run 012).

Release 1.3 ECO
---------------

The plan for the height restart and the revision register, made as an ECO
on both grades' routed release databases, was read against the
requirements, the released specification, interface and RTL of the ring
node, configuration, line buffer and integrator, and the sign-off
configurations. The rows E1 to E5 come from that reading, the later rows
from building the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO sweeps the start cells that its new cones leave without
       load, and adds new and spare flops. ``[frozen]`` placement reports
       each swept cell as removed and the clock-tree comparison each new
       clocked cell as added, so the routed ECO configurations fail.
     - high
     - The swept cells, the two new flops and the 94 spare flops are listed
       under ``except`` by name, with the reason, and nothing else is
       (``scripts/frozen_except.py`` writes the list from the patch).
       Goals: ``cells_moved`` 0, ``cells_removed`` at most the swept count,
       ``nets_rerouted`` at most three nets for each net that the patch
       touches.
     - ``psi_eco1`` and ``psi140_eco1``, check frozen with placement and
       clock tree, and the goals (run 014).
   * - E2
     - The scan trace reports every scan flop on no chain and every scan
       enable not driven from ``scan_en``. The tied spare flops trip both,
       no ``chains.f`` is written, and the scan simulation fails on every
       ECO layout.
     - high
     - ``scripts/scan_chains.py`` takes ``--exempt`` with a reason, given
       only in the ECO stages for ``spare_*``. Without it the four release
       netlists give the same tables as before.
     - Scan simulation through all nine chains on the four ECO layouts;
       ``make scan-exempt-selftest``, in which an unhooked functional flop
       still fails under the exemption (run 014).
   * - E3
     - The sign-off reports one worst setup and one worst hold slack, so a
       goal per path class cannot be written, and a goal on the worst
       setup alone would let the loop lose 100 ps unseen while
       ``res_ready`` stays the worst path. The filled figures come from the
       flow's extraction.
     - medium
     - ``make check-path-classes`` compares every class with the release's
       on the same extraction and fails on a setup loss over 20 ps.
     - That check on all four ECO layouts, and the planted fault
       ``loop_path_slower`` (run 014).
   * - E4
     - The unused tie cell of each revision bit drives nothing, so the cone
       copy never brings it over and a sweep would remove it. A later
       0x0104 could then not be made in metal alone.
     - medium
     - The ECO adds each missing partner by name (``revision_<bit>_high``
       and ``_low``) at its partner's place and keeps ``revision_*`` out of
       the sweep. ``make check-revision`` counts the 32 cells and reads the
       value from the cells that drive.
     - That check on all four ECO layouts, its planted fault
       ``revision_pair_missing``, and the bench's ``revision`` test on the
       RTL.
   * - E5
     - A restart kept as a bit of each bank is lost when a second apply
       without it captures into the same unused bank, and a line starting
       in the capture cycle would see it one row late.
     - medium
     - One ``restart_armed`` register in ``psi_config``, set by a capture
       with the bit, left by one without it, passed straight to the
       descriptor in the capture cycle, cleared by the push that carries
       it and by ``rst_n``.
     - Bench tests ``restart_two_applies``, ``restart_line_start``,
       ``restart_lagging`` and ``restart_reset_core``, bit-exact against the
       patched model; ``psi_config_tb``.
   * - E6
     - At 250 um pitch only 18 grid points lie over logic, because the
       logic fills only the channels and the east region. That gives 0.66%
       of the cells in spares, not the 1.7% asked for.
     - medium
     - The groups stand on a 185 um grid: 47 groups, 611 gates and flops
       (1.6%).
     - ``scripts/spare_sites.py`` and ``eco/spare_sites.txt``.
   * - E7
     - One tie cell for a group's 32 inputs breaks the Liberty fanout of
       eight.
     - medium
     - Four tie cells a group, eight inputs each.
     - Sign-off, electrical, on the four ECO layouts (run 014).
   * - E8
     - The new read multiplexer reads ``header_addr`` and a few input
       buffers directly. Their nets reached 9 to 12 loads, over the fanout
       limit.
     - medium
     - The ECO puts the new loads past eight behind a buffer of their own
       (six nets), and new flops take a scan enable branch with room.
     - The flow's fanout count (0) and sign-off, electrical (run 014).
   * - E9
     - With the release's hold margin of 0.06 ns, hold repair reopened
       shift paths that the release had left at 0.055 ns, far from the
       patch, and resized 461 start cells.
     - medium
     - The ECO repairs to 0.05 ns, the floor that the specification sets
       (Corners), and changes no start cell where hold holds.
     - The ECO's report: no start cell resized, hold 0.059 ns in shift
       at the fast corner (run 014).
   * - E10
     - The power workload was named ``test=workload``, which no run of the
       patched bench is called, since its runs carry the cases' folder.
     - low
     - The workload is set per release line (``signoff/psi_workload.toml``,
       ``signoff/psi_eco1_workload.toml``).
     - Sign-off, checks power and ir (run 014).

Checked and found sound: no new logic enters the loop, the result stream,
the dividers, the albedo sum or the SRAM reads; the LEF and pins stay the
release's; the restart bit crosses inside the configuration transfer,
which the crossing settings name as ``u_ring_node.cfg_data``.

Release 1.4 ECO
---------------

The plan for status bit 8 and revision 0x0104, made in metal alone on both
grades' release 1.3 databases, was read against the requirements, the
interface, the ring node's RTL, the release 1.3 stage, patch, spare sites,
integration notes and sign-off configurations, and the sign-off command's
help on frozen checks and ECOs. The rows M1 to M5 come from that reading,
the later rows from building the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The scan check exempts ``spare_*`` by name and fails an exempt flop
       found on a chain. The used spare flop keeps its name once stitched,
       so the scan simulation fails on every layout, and dropping the
       exemption fails the 93 tied spare flops instead.
     - high
     - The exemption is the list of spare flops that the mapping leaves
       unused, written by the mapping check. The used flop enters the
       ``ring_clk`` chain right after ``flags[4]``, on the same gated
       clock, so its shift hop needs no hold buffer.
     - Scan simulation through all nine chains on the four layouts, chain 8
       one flop longer (388); ``make scan-exempt-selftest``.
   * - M2
     - The 1.3 stage's incremental route moves neighbours and clock trunks
       (1,260 nets against 862 cleared in run 014), on Metal5 too, so Via4
       and Metal5 of other nets change. On the filled start, removing the
       fillers takes the decap cells with them, which the LEF declares as
       spacers.
     - high
     - Both passes route in a scratch session from the DEF with every other
       net held as special wiring, the new wire stays on Metal2 and Metal3,
       and ``scripts/def_splice.py`` puts the routed nets into the DEF.
       Fillers and decap cells stay, and fill is redone only on Metal2 and
       Metal3 within 12 um of the changed nets.
     - ``[frozen]`` with ``base_layers`` and ``layers``, and the goal
       ``nets_rerouted``, in the four sign-offs; ``make compare-gds``.
   * - M3
     - The release 1.3 DEFs were never hashed, so a rebuild that differed
       from the release by one buffer would be the base of masks that the
       top does not hold.
     - medium
     - The four DEFs of a clean build of the release commit 40cb23c are in
       ``runs/release-1.x.sha256``, the stage checks its start against
       them, and that build's GDS was compared layer by layer with a
       rebuild.
     - The hash check before each ECO stage and in ``make release``.
   * - M4
     - Without synthesis the equivalence has no reference, and the flag sits
       in a spare flop whose name matches no register of the RTL.
     - medium
     - The 1.4 RTL is synthesized as the reference and for its hints, and
       ``scripts/eco2_hints.py`` names the spare flop in the hints under
       the flag register's name.
     - Sign-off equiv and ``make equiv-final`` on the four layouts.
   * - M5
     - One mapping cannot name nets of both grades, whose gate and net names
       differ, and a net that it reads may be missing or full.
     - medium
     - One mapping per grade, checked before any run against the grade's
       1.3 netlist: nets exist, fanout stays within eight, spare cells are
       free.
     - ``make check-mapping`` and its self-test, and the planted fault
       ``mapping_missing_net``; the spare census on the four layouts.
   * - M6
     - The router reroutes from scratch any net with wire above its top
       layer. Routed on Metal2 and Metal3, seven nets of the 115 MHz grade
       and five of the 140 MHz grade that reach Metal4 or Metal5 (the apply
       command, the flags' clock, ``scan_en`` and ``line_length[11]`` among
       them) would lose that wire.
     - high
     - Such a net keeps its wire as special wiring of its own, and its new
       pins are routed to a block pin placed on its nearest via, so the
       branch starts at a point of the old wire. A net that stays on Metal1
       to Metal3 is routed as it is.
     - The stage stops on any change of Via4 and up (FLW-407);
       ``[frozen] layers``; the router's wiring check finds no tie, dead end
       or open.
   * - M7
     - Held wires can cover a spare pin: a Metal2 wire of another net runs
       over the output of ``spare_40_sdfrbpq_1_a`` in the 115 MHz grade, and
       in the 140 MHz grade a held net's wire covered ``revision_2_high``.
     - medium
     - The mapping takes ``spare_40_sdfrbpq_1_b`` in both grades, and the
       net over the revision cell, which stays on Metal1 to Metal3, is
       routed as it is, so the router moves it aside.
     - The router's pin access in the connect pass, which stops on a pin
       that it cannot reach.
   * - M8
     - The tiles of the generated Activ fill keep clear of every instance in
       the top cell, routed vias included, so new vias outside the cells
       moved four Activ fill tiles of the 115 MHz grade.
     - high
     - The filled release 1.4 GDS takes its Activ fill from the release 1.3
       GDS (``scripts/fill_gds.py --activ-from``).
     - ``make compare-gds`` on the filled layouts: no layer below Metal1
       differs.
   * - M9
     - A set and a clear of bit 8 in one cycle cannot occur: both come from
       ring writes, one word a cycle. So the bench cannot show that the set
       wins, and a mutant in which the clear wins survives. Nor can the bench
       see a core reset disarm a restart at the disarm: the next row after a
       core reset is a first row anyway, and the bench reads only ports.
     - low
     - Listed as open for the bench. The mutant in which the clear wins is
       proved equivalent to the 1.4 ring node, register by register, so no
       test at the ports or at the ring node can kill it; the same proof
       with a write to ``control`` also decoded as a write to ``status``
       fails on ``length_refused`` alone. The layouts match the 1.4 RTL,
       whichever rule it states, by the sign-off's equivalence. The disarm
       is tested by ``psi_config_tb`` through ``cfg_restart``.
     - ``make eco2-mutant-equivalence`` (in CI); sign-off equiv; unit
       tests.
   * - M10
     - Trimmed by the router, a net that gives up a pin loses all wire that
       led to it, and the connect pass routed the trimmed tie nets again on
       Metal2 and Metal3 alone. In the 115 MHz grade three nets lost Metal4
       wire so: the branch of ``spare_40_tielo_a_net`` to the gates that the
       mapping takes, the whole 112 um Metal4 path of ``eco1_01991`` (the
       old word of ``ring_out_data[8]``) and the link of
       ``spare_44_tielo_a_net`` to a pin that it keeps. Via3 and Metal4 then
       changed with no connection that needs them (runs 016 and 017).
     - medium
     - A net whose wire reaches Via3 is cut at each pin that it gives up,
       below Metal3 (``scripts/def_cut.py``: the pin's via and the Metal2
       and Via2 that join it to the rest), and its upper wire stays. A
       trimmed net that still reaches Via3 keeps its wire from Via3 up and
       is routed again below it, to block pins on its Via3 landings. The
       cut leaves an open stub of 36 um (Metal3, Metal4, Metal3) on the
       tie net of group 40 and a 4 um Metal3 end on ``eco1_01991``, whose
       Metal4 path now carries the new branch to ``spare_44_nor2_1_b``.
       Where a cut would part the pins that stay, the script leaves the net
       to the router: so for ``spare_44_tielo_a_net``, whose pin via shares
       Metal2 with the way to a kept pin.
     - ``make compare-gds``: the 115 MHz grade changes Via1, Metal2, Via2
       and Metal3 only; the stage's cut report
       (``build/psi/10_eco2_passes/cut.txt``); ``make def-cut-selftest``;
       sign-off ``drc``, ``lvs``, ``antenna`` and ``routing`` on the new
       layouts (runs 018 and 019).

Checked and found sound: the flags' clock-gate enable already covers the
set and the clear of bit 8; the set-wins rule and the ring reset map onto
``sdfrbpq_1`` with its reset pin; status bit 8 is free; 0x0103 to 0x0104
moves exactly bits 0 and 1 low and bit 2 high; the ring paths at 50 ns have
ample slack, and no core path class reads the new logic.

Hand-off power and exception rows
---------------------------------

A reading of what release 1.4 hands to the chip top, against the
specification's power budget, the SRAM Liberty and the sign-off
configurations, found the faults below. None of them changes the layout,
the RTL, the bench or a constraint, and every release 1.4 DEF keeps its
hash.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The integration notes gave the top the sign-off's power averaged
       over the whole workload run, 25.88 mW at 115 MHz and 31.77 mW at
       140 MHz (filled, run 019). That run starts from empty: ten lines, of
       which the first four give no row, and 21,601 cycles in which the
       SRAMs make 8,192 writes and 17,922 reads. With rows streaming back
       to back, every four-pixel window makes six reads and two writes, so
       the top would size its supply and check its drop against a figure
       well below the running power.
     - high
     - Each grade's workload file sets the power window to rows 1 to 5 of
       the workload, which stream out back to back and each read the
       previous row, and ``scripts/sram_energy.py`` fails unless the window
       starts half a cycle before a row's first word and ends half a cycle
       after the last row's last word. The integration notes give the
       steady-state power as the supply figure, with its breakdown and
       drop, and the whole-run average beside it, labelled.
     - ``make power`` on all four release 1.4 configurations (run 021);
       ``make power-selftest`` (in CI) sees the window check fail on a
       window one cycle late.
   * - H2
     - The sign-off's SRAM share is about a third of the accesses. It
       prices each clock edge of an SRAM by the state of ``A_MEN``,
       ``A_WEN`` and ``A_REN`` as if the three were independent, while
       ``A_MEN`` is high exactly when one of the others is. With rows
       streaming it gives the seven SRAMs 5.95 mW at 115 MHz where their
       accesses and pin transitions come to 17.38 mW, so even the windowed
       sign-off figure (36.88 mW filled) is 11.4 mW short.
     - high
     - A window bench around the released bench counts every access and
       input transition of each SRAM in the window, and
       ``scripts/sram_energy.py`` prices them with the Liberty at the
       typical corner. The supply configurations
       (``signoff/GRADE_eco2_fill_supply.toml``) add the difference to each
       SRAM, so the sign-off's power and drop carry it, and their figures
       are the supply figures. The sign-off's own figures stay recorded.
       Pending row ``sram_access_power`` (``tool:``).
     - ``make power-window`` and the supply configurations' power and ir
       (run 021); ``make power-selftest`` sees the script fail on a log
       without one pin group.
   * - H3
     - The filled configurations' ``nets_rerouted`` bound was the nets that
       the mapping names, 35 and 34. The frozen layers include their fill,
       and the stage redoes the fill of Metal2 and Metal3 around the new
       wires on purpose, which the sign-off counts as one more net, so the
       goal failed and a pending row blamed the sign-off for it.
     - low
     - The bound counts the fill, 36 at 115 MHz and 35 at 140 MHz, with
       that reason in each configuration, and the row is removed.
     - ``signoff run --only frozen,goals`` on both filled layouts: 36 of
       at most 36 and 35 of at most 35 (run 021).

Checked and found sound: the window holds 10,240 cycles in which a result
word leaves on every cycle and each row follows the last in the next
cycle; the power-by-unit sum equals the sign-off's ``power_mw``; the SRAM
inputs other than the clock add 0.93 mW at 115 MHz with rows streaming,
which the count includes; the cycle counts of the window bench's run equal
those of the sign-off's workload run (21,601 and 21,713).
