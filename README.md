# Photometric-stereo surface imager

`psi` is the imaging path of a rail-inspection camera ASIC: one flat hard
macro on IHP SG13G2 that takes a line-scan camera's pixels, lit in turn by
three strobes, registers the lines to a common position, solves the surface
normal of every pixel and integrates it into a height map. It returns one
row of 16-bit height and 12-bit albedo per input line, one pixel per clock.
It holds about 32,000 cells and seven 512x64 SRAMs, and is configured over
a 20 MHz register ring. It comes in two speed grades for the same slot, with
the same RTL, outline and pins: 115 MHz (releases 1.0 and 1.1) and 140 MHz
(release 1.2). Release 1.3 adds a height restart and a revision register
to both grades as a functional ECO on their routed release databases,
with outline, pins, pin order and abstract unchanged, and places spare
cells for later metal-only changes. Release 1.4 adds a status flag for a
refused line length and moves the revision to 0x0104, made in the metal
layers alone with those spare cells, so the chip top keeps every
base-layer mask of release 1.3.

![Routed layout](doc/layout.png)

*Routed layout of the 140 MHz grade (run 012), drawn by
`flow/final_picture.tcl`: six line SRAMs in three tiers in the west, the
previous-row SRAM upright in the east. The 115 MHz grade has the same
floorplan. The filled layouts add diodes, decap cells and fill, which the
picture does not show.*

![Release 1.3 ECO](doc/layout_eco1.png)

*The 140 MHz grade after the release 1.3 ECO (run 014), drawn by
`flow/eco1_picture.tcl`: the 47 spare groups in green, the 32 revision tie
cells in yellow, and the ECO's new cells in cyan: most of them beside the
ring node's read register at the east end of the channel below the first
SRAM tier, the rest beside the line buffer's descriptors further west.
The 115 MHz grade has its spare groups at the same sites.*

![Release 1.4 ECO](doc/layout_eco2.png)

*The 115 MHz grade around the release 1.4 ECO (run 018), drawn by
`flow/eco2_picture.tcl`: the 35 nets that the ECO routed, and the spare
and revision cells that it used (group 40 beside the sticky flags, group
44 beside the port register of `ring_out_data[8]`, and the revision
pairs of bits 0 to 2).*

## Status

**Release 1.4, both grades, is commit d213be3 (runs 016, 018, 019 and
020).** It adds status bit 8, *length refused*, set by every apply whose line length
is invalid, and moves `revision` to 0x0104
([doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
"Release 1.4"). The change reaches both grades' release 1.3 layouts, routed
and filled, in the metal layers alone: no cell is added, removed, moved or
resized, and Via3 and every layer above it stay as they are, so the top
makes again only the masks of Via1, Metal2, Via2 and Metal3. Each grade's
mapping (`eco/mapping_psi.txt`, `eco/mapping_psi140.txt`) names the 12
spare cells used (groups 40 and 44), the three revision tie pairs that
swap, and the nets of its 1.3 netlist that they read and drive; it is
checked against that netlist before any run. One stage serves both grades
and both starts (`flow/eco2.tcl`): it cuts a net at a pin that it gives
up below Metal3 where its wire runs on Metal4 (`scripts/def_cut.py`),
trims the other nets that give up pins, routes the new connections on
Metal2 and Metal3 in a scratch session with every other net held, splices
them into the DEF and, on the filled start, redoes the fill of Metal2 and
Metal3 around them. The 1.4 RTL is a second patch in `eco/`, synthesized
only as the equivalence reference. Runs 016 and 017 (a61b533) made the
same change but also changed Via3 and Metal4 in the 115 MHz grade (design
review M10); the 140 MHz layouts are byte for byte the same in both.
Later commits change only records, documents, and two checks that CI
runs: the self-test of the cut at the pin and the proof of a mutant of
bit 8.

`make release` from a clean checkout of d213be3 (run 019) rebuilt the
four release 1.4 DEFs to `runs/release-1.4.sha256` and gave
`SIGNOFF OPEN psi_eco2: 30 passed` and `SIGNOFF OPEN psi140_eco2: 30
passed`, open only the goals `cells_added` and `cells_removed` under
`tool:` rows, and `SIGNOFF OPEN psi_eco2_fill: 29 passed` and `SIGNOFF
OPEN psi140_eco2_fill: 29 passed`, open `drc` (TM2.c) and those goals with
`nets_rerouted` (`tool:`). Every other check passed, the planted faults
included, and every own check passed on all four layouts. **No release 1.4
configuration is signed off**: the release bars fail on the `tool:` rows
(run 019: `SIGNOFF FAIL psi_eco2: 31 passed; failed: goals` and
`SIGNOFF FAIL psi_eco2_fill: 30 passed; failed: drc, goals`, `SIGNOFF
FAIL psi140_eco2: 31 passed; failed: goals`; the bar of
`psi140_eco2_fill`, left unfinished there, ran on the same layout in run
020: `SIGNOFF FAIL psi140_eco2_fill: 30 passed; failed: drc, goals`, with
all 16 planted faults caught). The release 1.0 to 1.4 layouts rebuilt to
their hashes. `make release-1.3` ran whole on the records commit d04cc8a
(run 020) and gave release 1.3's verdicts again, with its eight DEFs of
releases 1.0 to 1.3 to their hashes.

| target | specification | 115 MHz (`psi_eco2`) | 140 MHz (`psi140_eco2`) | source |
|---|---|---|---|---|
| base | release 1.3 as built from 40cb23c | four DEFs rebuilt to their hashes, GDS equal layer by layer; the four 1.4 DEFs rebuilt to `runs/release-1.4.sha256` | the same | runs 016, 019 |
| cells added, removed, moved, resized | 0 | 0 in the DEFs; the sign-off counts 3 added and 3 removed (the revision swaps, `tool:` rows) | the same | `scripts/def_changes.py`, sign-off goals |
| `nets_rerouted` | at most the nets the mapping names | 35 of 35 (filled: 35 and the fill, which the sign-off counts as one more) | 34 of 34 (filled: 34 and the fill) | sign-off goals |
| frozen | base layers, pins, pin order, outline, clock tree; Via4, Metal5, TopVia1, TopMetal1 | passed, the clock tree gains only `spare_40_sdfrbpq_1_b` | the same | sign-off `frozen` |
| masks changed | only what the connections need | Via1, Metal2, Via2, Metal3, routed and filled (Via3 and Metal4 too in run 017); no layer below Metal1, none from Via3 up | the same | `make compare-gds`, runs 018, 019 |
| setup, slow corner | met | +1.493 ns (1.3: +1.493); filled +1.381 ns (flow) | +0.131 ns (1.3: +0.131); filled +0.064 ns (flow) | sign-off, run 019 |
| hold, fast corner, both modes | met | +0.075 ns shift, +0.089 ns func (1.3: the same) | +0.062 ns shift, +0.065 ns func (1.3: +0.063, +0.065) | sign-off, run 019 |
| path classes against release 1.3 | no loss over 20 ps | no class loses anything, routed and filled | the same | [runs/019-path-classes.txt](runs/019-path-classes.txt) |
| revision register | 0x0104 | `REVISION PASS 0x0104` | the same | `make check-revision` |
| final netlists against the 1.4 RTL | equivalent | equivalent, routed and filled (`scan_en` at 0) | the same | sign-off equiv, `make equiv-final` |
| patched bench | passes, bit-exact, with the new cases | 12 runs pass on RTL and final netlists | the same | sign-off bench and gatesim |
| mutants, coverage | the release's bars | 26 of 30, 19 of 20 in control; lines 100% | the same | sign-off |
| released bench on the 1.4 RTL | recorded | 11 of 12 pass; `ring` fails only on address 14 reading 0x0104 | (same RTL) | `make eco2-released-bench` |
| scan | every chain, lengths recorded | 9 chains, chain 8 (`ring_clk`) 388 flops | 9 chains, chain 8 (`ring_clk`) 388 flops | `make scan-sim-final` |
| spare cells | unmapped use fails | 12 used, 787 free of 799 | the same | `make spare-census` |
| power at the workload | recorded against 1.3 | 25.83 mW (1.3: 25.83), filled 25.88 mW | 31.72 mW (1.3: 31.72), filled 31.77 mW | sign-off, run 019 |
| static IR drop | the block's 0.5% | 0.068%, filled 0.068% | 0.081%, filled 0.076% | sign-off, run 019 |
| DRC, LVS, antennas | clean | clean; filled: only TM2.c (pending) | the same | sign-off |

The mapping's nets, the passes, the layers changed and why, and the timing
against release 1.3 are in
[runs/016-release-1.4-eco.rst](runs/016-release-1.4-eco.rst), the cut at
the pin and the masks in
[runs/018-release-1.4-masks.rst](runs/018-release-1.4-masks.rst), the
release run in [runs/019-release-1.4.rst](runs/019-release-1.4.rst) (that
of a61b533 in [runs/017-release-1.4.rst](runs/017-release-1.4.rst)). Open
and weak points of release 1.4:

* The sign-off counts only connected instances as cells, so the three
  revision tie pairs that swap count as 3 cells added and 3 removed,
  although the DEF holds the same cells in the same places; and it counts
  the redone metal fill of the filled layouts as one more rerouted net.
  Both stand as `tool:` rows in [signoff/pending](signoff/pending), with
  the stage's own DEF comparison in their place, so the routed
  configurations are `SIGNOFF OPEN` and fail the release bars on them.
* The filled configurations are open on TM2.c as before (the chip top's
  TopMetal2).
* Both grades change four masks, Via1, Metal2, Via2 and Metal3 (runs
  018 and 019; runs 016 and 017 also changed Via3 and Metal4 in the 115
  MHz grade, where three nets that gave up pins lost wire there). The cut
  that keeps those layers leaves an open stub of 36 um on Metal3 and
  Metal4 on the tie net of spare group 40, which leads to no pin (design
  review M10). The cut script reads polygons of cell pins as their
  bounding boxes and removes whole path elements of the DEF; it refuses,
  and leaves the net to the router, where that would not serve.
* The bench cannot make a set and a clear of bit 8 meet in one cycle (both
  come from ring writes), so a mutant in which the clear wins survives it;
  `make eco2-mutant-equivalence` proves that mutant equivalent to the 1.4
  ring node, and sees the proof fail once the two writes are made to
  overlap. Nor can the bench see a core reset disarm a restart at the disarm itself,
  which only the unit test of `psi_config` shows (design review M9).


### Release 1.3

**Release 1.3, both grades, is commit 40cb23c (runs 014 and 015).** It is
an ECO on the routed release database of each grade (1.0 at 115 MHz, 1.2
at 140 MHz), each rebuilt and checked against its hash first: the height
restart (`control` bit 1 with an accepted apply) and the `revision`
register at address 14, which reads 0x0103 ([doc/interface.rst](doc/interface.rst),
[doc/plan.rst](doc/plan.rst), "Release 1.3"). The change to the RTL,
model, bench and unit tests is a patch in `eco/`, which `make` applies to a
copy, so the released design stays as it was and releases 1.0 to 1.2
still rebuild byte for byte. One scripted stage serves both grades: it
synthesizes the patched RTL, copies the fan-in cones of the changed and
new registers into the database by register name, sweeps the gates left
without load, places the new cells and 47 spare groups in free space
without moving any other cell, stitches the two new flops into chains of
their clocks, reroutes what changed, checks hold in both modes, and then
runs the fill stage of release 1.1.

`make release` from a clean checkout of 40cb23c (run 015) gave `SIGNOFF
PASS psi_eco1: 32 passed` and `SIGNOFF PASS psi140_eco1: 32 passed` in the
whole runs and again at the release bars, and every own check passed on
both. **The routed ECO layouts of both grades are signed off.** The filled
configurations, whose views are the hand-off, gave `SIGNOFF OPEN
psi_eco1_fill` and `SIGNOFF OPEN psi140_eco1_fill`, 31 passed, open only
`drc` on TM2.c, the TopMetal2 density of the chip top's layer, as in
releases 1.1 and 1.2; their release bars fail on that row alone, so **the
filled hand-off is not signed off by the release bars while that row
stands**. Every own check passed on them. The same run rebuilt the 1.0,
1.1 and 1.2 layouts and matched their hashes. The commits after 40cb23c
change only records, documents, tool log excerpts and a pending row
(`spare_pitch`) that matches no sign-off check; the figures below
are those of run 014, which run 015 matched within the record's 2%.

| target | specification | 115 MHz (`psi_eco1`) | 140 MHz (`psi140_eco1`) | source |
|---|---|---|---|---|
| setup, slow corner | met | +1.493 ns (release 1.0: +1.493); filled +1.381 ns (flow) | +0.131 ns (1.2: +0.132); filled +0.064 ns (flow) | sign-off, run 014 |
| hold, fast corner, both modes | met | +0.075 ns shift, +0.089 ns func | +0.063 ns shift, +0.065 ns func | sign-off, run 014 |
| loop at the slow corner | met, no exception | +1.519 ns, +1.488 ns filled (unchanged) | +0.511 ns, +0.483 ns filled (unchanged) | `make GRADE=… FINAL_STAGE=8_eco1 path-classes` |
| path classes against the release | no loss over 20 ps | worst loss 2 ps (divider c) | worst loss 6 ps (albedo sum, routed) | [runs/014-path-classes.txt](runs/014-path-classes.txt) |
| `cells_moved` | 0 | 0 | 0 | sign-off goals |
| `cells_removed` | at most the swept cells | 213 (bound 213) | 208 (bound 208) | sign-off goals |
| `nets_rerouted` | at most 3 per net of the patch | 1,260 (bound 1,680) | 1,246 (bound 1,692) | sign-off goals |
| outline, pins, pin order, abstract | unchanged | `[frozen]` passed; `LEF SAME` routed and filled | the same | sign-off, `make check-lef` |
| revision register | 0x0103 from 16 tie-cell pairs | `REVISION PASS 0x0103`, 32 cells | the same | `make check-revision` |
| spare cells | about 40 groups of about 14 at about 250 um | 47 groups of 17 at 185 um, 799 cells, same sites in both grades | the same | [doc/plan.rst](doc/plan.rst), design review E6, E7 |
| final netlists against the patched RTL | equivalent | equivalent, routed and filled (`scan_en` at 0) | the same | `make equiv-final` |
| patched bench | passes, bit-exact | 12 runs pass on RTL and final netlist | the same | sign-off bench and gatesim |
| mutants, coverage | the release's bars | 26 of 30, 19 of 20 in control; lines 100%, branches 99.2% | the same | sign-off |
| released bench on the patched RTL | recorded | 11 of 12 runs pass; `ring` fails only on address 14 reading 0x0103 | (same RTL) | `make eco-released-bench` |
| scan | every chain, lengths recorded | 9 chains, 4,669 flops, chains 3 and 8 one longer (537, 387) | 9 chains, chains 3 and 8 one longer (538, 387) | `make scan-sim-final` |
| power at the workload | about 31 mW (140 MHz) | 25.83 mW (1.0: 25.82), filled 25.88 mW | 31.72 mW (1.2: 31.70), filled 31.77 mW | sign-off |
| static IR drop | the block's 0.5% | 0.068%, filled 0.068% | 0.081%, filled 0.076% | sign-off |
| DRC, LVS, antennas | clean | clean; filled: only TM2.c (pending) | the same | sign-off |

The cell and net counts, the goals and how they were set, the timing
against the releases and the scan chain lengths are in
[runs/014-release-1.3-eco.rst](runs/014-release-1.3-eco.rst). Open and
weak points of release 1.3:

* The filled configurations are open only on TM2.c, the TopMetal2
  density of the chip top's layer, as in releases 1.1 and 1.2, so their
  release bars fail on that row ([signoff/pending](signoff/pending)).
* The sign-off's extraction does not see the fill (the `tool:` row
  `fill_extraction`); the flow's extraction stands in for the filled
  slack.
* The spare groups stand on a 185 um grid, since at 250 um only 18 points
  lie over logic, and hold 17 cells with four tie cells, since one tie
  cell for 32 inputs breaks the fanout limit of eight (design review E6,
  E7; pending row `spare_pitch`).
* The revision cells stand 40 to 210 um south and south-west of the read
  register, where the rows had room.
* The bound on removed cells is the sweep's count of a trial run of the
  ECO stage, so it is exact.
* No bench case makes a restart wait for a free bank in its capture
  cycle, and a core reset that disarms a restart is seen only through the
  next first row.

### Release 1.2

Release 1.3 takes over as the hand-off at 140 MHz; release 1.2 is its
base, and its figures follow.

**Release 1.2, the 140 MHz grade, is commit 61a0c81 (run 013).** `make
release` from a clean checkout of that commit gave `SIGNOFF PASS psi140: 32
passed` for the routed grade, also at the release bars, and every own check
passed on it. The filled grade, `signoff/psi140_fill.toml`, gave `SIGNOFF
OPEN psi140_fill: 31 passed; open: drc`, and its release bars fail on that
one row: the kit's TopMetal2 density (TM2.c, 0% against 25%). TopMetal2
belongs to the chip top (specification, Layers), so the block draws nothing
on it ([signoff/pending](signoff/pending)). **The filled grade, which is the
hand-off, is therefore not signed off by the release bars while that row
stands**, as for release 1.1. Every other check passed on it, with the
kit's extra DRC rules in the whole run, and so did every own check. The
same run reproduced releases 1.0 and 1.1 (below). Release 1.3 leaves the
released design as it was (run 015 rebuilt the 1.2 DEFs to their
hashes).

The sign-off command's extraction does not see metal fill, so its slack on
a filled layout is that of the layout without fill. This is a `tool:` row of
the project's own in [signoff/pending](signoff/pending), and the flow's
extraction, which counts each fill shape as capacitance to ground, stands
in for the filled figures below (`make GRADE=psi140 FINAL_STAGE=7_fill
port-slack path-classes`).

| target | specification | release 1.2, 140 MHz | source |
|---|---|---|---|
| setup, slow corner, 7.14 ns | met | +0.132 ns func, +5.56 ns shift (sign-off, no fill seen); +0.066 ns with fill (flow) | sign-off runs 012 and 013, [runs/012-grade-signoff.rst](runs/012-grade-signoff.rst) |
| hold, fast and slow corner | met | +0.060 ns (shift, fast), +0.068 ns func at fast, +0.195 ns at slow (sign-off); +0.102 ns func at fast with fill (flow) | sign-off runs 012 and 013 |
| integration loop, no exception | met | +0.51 ns, +0.48 ns with fill | `make GRADE=psi140 port-slack`, run 012 |
| result stream, no exception | met | outputs +0.44 ns worst, `res_ready` +0.10 ns (flow); +0.41 and +0.10 ns with fill; `res_ready` +0.132 ns at sign-off | run 012 |
| throughput, 2,048-pixel lines | at most 2,100 cycles | 2,076 cycles | bench `test=workload` at 7.14 ns |
| size | about 32,000 cells, at most 64,000 | 32,463 | sign-off |
| outline and pins | those of release 1.1 | equal (`[frozen]` pins, pin order, outline against the 1.1 layout) | sign-off run 012 |
| port registers near the mean clock arrival | 300 ps | 113 ps worst | sign-off |
| SRAM clock lead | about 0.6 ns | 0.59 to 0.73 ns at the slow corner (0.59 to 0.74 ns filled) | `make GRADE=psi140 clock-report`, run 013 |
| static IR drop | the block's 0.5% of 3% | 0.081% routed, 0.076% filled | sign-off |
| DRC, LVS, antennas | clean | clean with the kit's extra rules; filled: only TM2.c (pending) | sign-off |
| antenna margin at every input | half the kit's ratio left to the top | at least 101.8 of 200 without a diode (`rst_n`) | `make GRADE=psi140 FINAL_STAGE=7_fill antenna-margins` |
| final netlist against the RTL | equivalent | equivalent (`scan_en` at 0), routed and filled | `make GRADE=psi140 equiv-final` |
| global routing | no overflow | 0 congested gcells, 0 router violations | run 012 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off |
| power at the workload | about 31 mW | 31.7 mW | sign-off |

### Releases 1.1 and 1.0

**Release 1.1, the 115 MHz grade (commit bfc85f6, run 009),** was the
hand-off at 115 MHz until release 1.3, with the same open row, and
release 1.0 (205d09e, run 007), the base of the 1.3 ECO at 115 MHz, its
unfilled form. Both rebuild byte for byte from commit
61a0c81: in run 013 the 1.0 final DEF and the 1.1 filled DEF matched the
hashes of the release builds in
[runs/release-1.x.sha256](runs/release-1.x.sha256), and their sign-offs
gave again `SIGNOFF PASS psi: 31 passed` and `SIGNOFF OPEN psi_fill: 31
passed; open: drc`, with every own check passed. Their figures (run 009):

| target | specification | release 1.1, 115 MHz (run 009) | source |
|---|---|---|---|
| setup, slow corner, 8.70 ns | met | +1.493 ns func (sign-off, no fill seen); with fill +1.383 ns func and +7.359 ns shift (flow) | sign-off, [runs/008-release-1.1.rst](runs/008-release-1.1.rst) |
| hold, fast and slow corner | met | +0.078 ns at fast (sign-off, no fill seen); with fill +0.101 ns func and +0.071 ns shift at fast, +0.270 ns func at slow (flow) | sign-off, [runs/008-release-1.1.rst](runs/008-release-1.1.rst) |
| integration loop, no exception | met | +1.49 ns setup at slow with fill (+1.52 ns in 1.0) | `make FINAL_STAGE=7_fill port-slack` |
| result stream, no exception | met | outputs +1.97 ns worst, `res_ready` +1.51 ns, with fill | `make FINAL_STAGE=7_fill port-slack` |
| throughput, 2,048-pixel lines | at most 2,100 cycles | 2,076 cycles | bench `test=workload` |
| size | about 32,000 cells | 32,212 at 1,024 seed entries | synthesis, sign-off |
| outline | 2:1 at 53%, at most 3,149,850 um2 | 2,509.92 x 1,254.96 um | sign-off goal |
| port registers near the mean clock arrival | 300 ps | 58 ps worst | `make FINAL_STAGE=7_fill clock-report` |
| static IR drop | 3% per rail in total, the block's share 0.5% | 0.068% (feeds at modelled TopMetal2 straps every 300 um) | sign-off |
| DRC, LVS, antennas | clean | clean with the kit's extra rules but TM2.c (pending, the top's layer); 0 in the strict antenna reading | sign-off, `make antenna-strict` |
| density of the kit's deck | kit's ranges | every layer in range but TopMetal2 (0%, the top's) | sign-off, `make density-report` |
| antenna margin at every input | half the kit's ratio left to the top | at least 131 of 200 without a diode, 19,226 of 20,000 with one | `make antenna-margins` |
| final netlist against the RTL | equivalent | equivalent (`scan_en` at 0) | `make equiv-final` |
| global routing | no overflow | 0 congested gcells (1.0 route stage; the ECO routed six nets incrementally with 0 violations) | [runs/005-closure.rst](runs/005-closure.rst), [runs/008-release-1.1.rst](runs/008-release-1.1.rst) |
| mutants | 26 of 30 | 26 of 30, 19 of 20 in control | sign-off |

The worst paths, the loop and every result-stream port before and after
the fill are in [runs/009-fill-timing.txt](runs/009-fill-timing.txt), and the
sign-off's own worst paths in [runs/009-paths.txt](runs/009-paths.txt). The
per-port slack of release 1.0 is in [runs/005-paths.txt](runs/005-paths.txt).

## Releases

| release | grade | commit | run | verdict | what it is |
|---|---|---|---|---|---|
| 1.4 (hand-off of both grades) | 115 and 140 MHz | d213be3 | 016, 018, 019, 020 | `psi_eco2`, `psi140_eco2`: `SIGNOFF OPEN`, 30 passed, open only the goals `cells_added` and `cells_removed` (`tool:` rows); filled: `SIGNOFF OPEN`, 29 passed, open `drc` `rule/TM2.c` and the goals with `nets_rerouted` (`tool:`); `FAIL` at the release bars on those rows | metal-only ECO of 1.3: status bit 8, revision 0x0104, with 12 spare cells and three revision pairs, on Via1 to Metal3 alone (a61b533, runs 016 and 017, also changed Via3 and Metal4 at 115 MHz) |
| 1.3 (hand-off of both grades until 1.4) | 115 and 140 MHz | 40cb23c | 014, 015, again in 020 | `psi_eco1`, `psi140_eco1`: `SIGNOFF PASS`, 32 passed in run 015 (31 and `record` not applicable in run 014, which wrote it), also at the release bars; `psi_eco1_fill`, `psi140_eco1_fill`: `SIGNOFF OPEN`, open only `drc` `rule/TM2.c`, `FAIL` at the release bars for that row | ECO of 1.0 and 1.2: height restart, `revision` register, spare cells, then the fill stage of 1.1 |
| 1.2 (hand-off at 140 MHz) | 140 MHz | 61a0c81 | 013 | `psi140`: `SIGNOFF PASS psi140: 32 passed`, also at the release bars; `psi140_fill`: `SIGNOFF OPEN`, open only `drc` `rule/TM2.c`, `FAIL` at the release bars for that row | the grade, routed, and filled by the ECO stage of 1.1 |
| 1.1 (hand-off at 115 MHz) | 115 MHz | bfc85f6 | 009, again in 013 | `SIGNOFF OPEN`, open only `drc` `rule/TM2.c`; `FAIL` at the release bars for that row | 1.0 with input diodes, decap cells and fill, by ECO |
| 1.0 | 115 MHz | 205d09e | 007, again in 013 | `SIGNOFF PASS psi: 31 passed`, also at the release bars | without fill |

`make release` builds release 1.4 from a clean checkout: the release 1.0,
1.2 and 1.3 databases of both grades against their hashes, the release 1.4
ECO on the routed and the filled 1.3 database of each grade, the whole
sign-off and the own checks of the four release 1.4 configurations two at
a time, their release bars, and the hash comparison of the layouts of
releases 1.0 to 1.4.
`make release-1.3`, `make release-1.2`, `make release-1.1` and
`make release-1.0` reproduce the earlier releases; `make release-1.3` was
last run whole in run 020, on d04cc8a.

The views for the chip top come from the filled database of the grade
that the top places. Which views belong to which release:

| release | grade | database | command | folder |
|---|---|---|---|---|
| 1.4 | 115 MHz | `build/psi/11_eco2_fill.odb` | `make GRADE=psi FINAL_STAGE=11_eco2_fill handoff` | `build/psi/handoff_11_eco2_fill/` |
| 1.4 | 140 MHz | `build/psi140/11_eco2_fill.odb` | `make GRADE=psi140 FINAL_STAGE=11_eco2_fill handoff` | `build/psi140/handoff_11_eco2_fill/` |
| 1.3 | 115 MHz | `build/psi/9_eco1_fill.odb` | `make GRADE=psi FINAL_STAGE=9_eco1_fill handoff` | `build/psi/handoff_9_eco1_fill/` |
| 1.3 | 140 MHz | `build/psi140/9_eco1_fill.odb` | `make GRADE=psi140 FINAL_STAGE=9_eco1_fill handoff` | `build/psi140/handoff_9_eco1_fill/` |
| 1.2 | 140 MHz | `build/psi140/7_fill.odb` | `make GRADE=psi140 FINAL_STAGE=7_fill handoff` | `build/psi140/handoff_7_fill/` |
| 1.1 | 115 MHz | `build/psi/7_fill.odb` | `make FINAL_STAGE=7_fill handoff` | `build/psi/handoff_7_fill/` |

From 1.1 and 1.2 to 1.3 the top takes the GDS, both netlists, Liberty,
SPEF and SDC again; the LEF, pins, pin order and supply straps stay the
same, and `make check-lef` shows it. From 1.3 to 1.4 it takes the GDS
(new metal masks only), both netlists, Liberty and SPEF again; the LEF,
pins, base layers and SDC stay ([doc/integration.rst](doc/integration.rst),
"Release 1.4").
Each set holds the GDS with fill and the LEF, the netlist without and with
supplies, Liberty at the slow, typical and fast corners (each from its own
session), SPEF per corner with the fill, the functional and the scan-shift
SDC, and the pin list. The views of one grade must not be mixed with those
of the other: the outline, pins and supply straps of the LEF are the same,
but its antenna areas, the netlist, Liberty, SPEF and SDC are each grade's
own.
[doc/integration.rst](doc/integration.rst) says what the top must do with
them and what differs between the grades.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `psi.sv` is the top |
| `tb/` | the top-level testbench and the reset and scan check benches, as released |
| `eco/` | release 1.3: the patch of the RTL, unit tests, model, cases and bench, the registers whose cones change, the spare sites, and the released bench's expected record on the patched RTL; release 1.4: its patch (`release-1.4.patch`), the mapping of each grade and the released bench's record on the 1.4 RTL |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and the cases it writes (`cases/`), unit tests, self-test inputs of the checks |
| `constraints/` | SDC by mode (`psi_func`, `psi_shift`) for both grades, with the core period taken from `clk_period` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing, ECO (`eco1.tcl`, `eco1_settings.tcl`; release 1.4: `eco2.tcl`, `eco2_views.tcl`, `eco2_settings.tcl`, `eco2.mk`, `eco2_checks.mk`) and hand-off scripts (OpenROAD commands); `settings.tcl`, and `psi140.tcl` with the values of the 140 MHz grade |
| `scripts/` | own checks and reports: outline, floorplan, scan chains, clocks, port slack, pin order, hand-off views, path classes, revision cells, abstracts; the ECO's cone copy (`eco_cones.py`), spare sites and frozen lists; release 1.4's mapping check, spare census, GDS comparison, cut at the pin (`def_cut.py`), DEF splice and DEF comparison |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configurations (`psi`, `psi_fill`, `psi140`, `psi140_fill`, for release 1.3 `psi_eco1`, `psi_eco1_fill`, `psi140_eco1`, `psi140_eco1_fill`, and for release 1.4 `psi_eco2`, `psi_eco2_fill`, `psi140_eco2`, `psi140_eco2_fill`), the specification's locked limits of each grade, modes, feed points, power workloads, open items |
| `designs/` | the design files of the 140 MHz grade and of the two ECO layouts (`design.json` is that of the 115 MHz grade) |
| `doc/` | specification ([plan.rst](doc/plan.rst)), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), pin order |
| `runs/` | table of runs, their records, and the recorded sign-off figures |

## Building and testing

The tools the project needs are the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS, Verilator, Yosys with its SystemVerilog reader for the proof of
a mutant, and Python 3. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, the unit tests of the RTL, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the placed DEF, the floorplan,
SRAM supply, reset and scan checks with their self-tests, the self-tests of
the strict antenna count and the antenna margin check, and the exhaustive
square-root check of the undecided mutants. For release 1.3 it applies the
patch to a copy and runs the patched model's tests, the patched unit tests,
`signoff run --only lock,design,bench,coverage,mutants` of `psi_eco1`, the
released bench on the patched RTL, and the self-tests of the revision and
path-class checks. For release 1.4 it applies both patches to a copy and
runs the 1.4 model tests, unit tests, `signoff run --only
lock,design,bench,coverage,mutants` of `psi_eco2`, the released bench
on the 1.4 RTL, the proof of the bit 8 mutant with its control (`make
eco2-mutant-equivalence`, by Yosys) and the self-test of the ECO stage's
cut at the pin (`make def-cut-selftest`). For the 140 MHz grade it runs
the flow through placement with its checks, the equivalence of the placed
netlist, the early sign-off and the floorplan check's self-test. It ends
with a line `N passed, N failed`.

Every target takes `GRADE=psi140` for the 140 MHz grade, which builds into
`build/psi140/`; the default is the 115 MHz grade in `build/psi/`. The own
checks, the hand-off and the reports read the routed database unless
`FINAL_STAGE` names another stage: `7_fill` (releases 1.1 and 1.2),
`8_eco1` and `9_eco1_fill` (release 1.3, routed and filled), `10_eco2` and
`11_eco2_fill` (release 1.4); they then
write into folders of their own (`handoff_7_fill/` and so on).

Both grades read the same constraints, `constraints/psi_func.sdc` and
`constraints/psi_shift.sdc`. The core period comes from the global Tcl
variable `clk_period`, which synthesis and the layout scripts set from the
Makefile's `CLK_PERIOD` (8.70 ns or 7.14 ns), and sign-off from the `vars`
of each mode in `signoff/GRADE_modes.toml`. A tool that reads the files
without setting it gets 8.70 ns, the period of the 115 MHz grade.

| target | what it builds |
|---|---|
| `make place` | the placed database, `3_place.odb` |
| `make layout` | clock trees, routing, the hold ECO, the final routed database, GDS and picture |
| `make layout-fill` | the ECO stage on that database (diodes, decap cells, fill), `7_fill.odb`, and its GDS with fill |
| `make signoff-routed` | the routed layout, the whole sign-off of `signoff/GRADE.toml`, the own checks on that layout and the timing excerpt |
| `make signoff-fill` | the same on the filled layout with `signoff/GRADE_fill.toml`, with the antenna margin and density checks |
| `make layout-eco1` | the release 1.3 ECO on the grade's routed release database (checked against its hash first): `8_eco1.odb`, GDS and picture |
| `make layout-eco1-fill` | the fill stage of 1.1 on the ECO layout, `9_eco1_fill.odb`, and its GDS |
| `make signoff-eco1`, `make signoff-eco1-fill` | the whole sign-off of `signoff/GRADE_eco1.toml` or `GRADE_eco1_fill.toml`, every own check of 1.2 on that layout, and the revision, abstract and path-class checks against the release |
| `make layout-eco2`, `make layout-eco2-fill` | the release 1.4 ECO on the grade's routed or filled 1.3 database (checked against its hash and after the mapping check): `10_eco2.odb` or `11_eco2_fill.odb`, GDS and pictures |
| `make signoff-eco2`, `make signoff-eco2-fill` | the whole sign-off of `signoff/GRADE_eco2.toml` or `GRADE_eco2_fill.toml` and every own check of 1.3 on that layout, with the spare census and the GDS comparison |
| `make check-mapping`, `make spare-census`, `make compare-gds` | the grade's mapping against its 1.3 netlist; the spare groups' used and free cells; the GDS against release 1.3's, layer by layer |
| `make signoff` | the layouts of both grades side by side, then the four release 1.4 sign-offs two at a time (`SIGNOFF_JOBS`), logs in `build/signoff/logs/`; fails if any fails |
| `make release` | `make signoff`, the release bars of the four, and the 1.x layouts against their hashes |
| `make release-1.3`, `make release-1.2`, `make release-1.1`, `make release-1.0` | an earlier release's sign-off and its release bars |
| `make eco2-src`, `make eco2-model-test`, `make eco2-unit-test`, `make eco2-released-bench` | the release 1.4 copy in `build/eco2/src/`, its model and unit tests, and the released bench on its RTL |
| `make eco-src`, `make eco-model-test`, `make eco-unit-test` | the patched copy in `build/eco/src/`, its model tests and unit tests |
| `make eco-released-bench` | the released bench, unchanged, on the patched RTL, against `eco/released_bench.expected` |
| `make check-revision`, `make check-lef` | the 32 revision tie cells and the value they give; the ECO's abstract against its release's |
| `make path-classes` | worst slack by path class (ports, loop, dividers, albedo sum, SRAMs) of the final layout; on an ECO layout also against the release, failing on a loss over 20 ps |
| `make antenna-strict` | the kit's antenna deck in its stricter reading on the final GDS (also run by the sign-off targets) |
| `make density-report` | the kit's density deck on the final GDS, a report |
| `make liberty-check` | the slow and fast timing models against the routed timing |
| `make handoff` | the views for the chip top (GDS, LEF, netlists, Liberty per corner, SPEF, SDC, pin order) |

A whole sign-off of one configuration with its own checks took 36 to 59
minutes two at a time and up to 7 GB, with DRC decks beside it; four at a time ran out of
the machine's 47 GB (run 014). From a clean checkout `make release` of
release 1.3 took 151 minutes on 15 cores, of which the layouts 4, the
four sign-offs with their own checks 109 and the release bars 39 (run
015). `make ci` passed from a clean clone with an empty HOME in 17
minutes beside that release run, and alone in 9 minutes (517 s) on commit
c659fa3 (27 passed, 0 failed both times).

Release 1.4's `make release` from a clean checkout (run 019) took 17
minutes for the layouts of both grades, releases 1.0 to 1.4, about 3 hours
(22:50 to 01:53) for the four whole sign-offs with their own checks, two
at a time, and about an hour (01:53 to 02:57) for the first three release
bars (run
017: 7 minutes and about 2 hours 40 minutes for the sign-offs); the
fourth bar, run on its own beside `make release-1.3` in run 020, took 82
minutes, 57 of them planting faults. `make release-1.3` from a clean
checkout of d04cc8a took 160 minutes (run 020). `make ci` passed from a
clean clone with an empty environment in 17 minutes (1,008 s) beside the
release run, on commit 4d97036 (32 passed, 0 failed), and alone in 13
minutes (781 s) on commit 2fa7f3e and in 11 minutes (686 s) on 8fe7375
(33 passed, 0 failed both times, run 020); beside
the release bars of `make release-1.3`, two at a time, it took 22 minutes
(1,307 s, run 020, on bcd5f7b, whose one failure 2fa7f3e mended).

`build/` is not committed; a stage is rebuilt when the content of its inputs
changes, not their dates.
