# Photometric-stereo surface imager

`psi` is the imaging path of a rail-inspection camera ASIC: one flat hard
macro on IHP SG13G2 that takes a line-scan camera's pixels, lit in turn by
three strobes, registers the lines to a common position, solves the surface
normal of every pixel and integrates it into a height map. It returns one
row of 16-bit height and 12-bit albedo per input line, one pixel per clock.
It holds about 32,000 cells and seven 512x64 SRAMs and is configured over a
20 MHz register ring. Two speed grades, 115 MHz and 140 MHz, share the RTL,
outline and pins. Releases 1.3 and 1.4 added a height restart, a revision
register, spare cells and a status flag for a refused line length as ECOs
on the routed layouts. Release 1.5 reads a row held by `res_ready` as the
specification states, never loads the status word during a core reset, and
moves the revision to 0x0105. Its new registers cannot be made in metal, so
both grades are laid out afresh and the chip top takes every mask again.

![Routed layout](doc/layout.png)

*Routed layout of the 140 MHz grade (run 023), drawn by `flow/final_picture.tcl`.*

## Targets

The hand-off is release 1.5 (commit 7b19de5). Each grade has a routed and a
filled configuration, and a figure given once holds for both unless it says
"filled". `make release` checks the four DEFs against
`runs/release-1.5.sha256`. The 115 MHz figures come from run 022
(`runs/022-release-1.5.rst`), on the layouts that the flow of e2af3e9
builds and that 7b19de5 rebuilds byte for byte (run 023 signed them off
again on 7b19de5, and `record` held them to run 022). The 140 MHz figures come
from run 023 (`runs/023-sram-taps.rst`): its sign-offs on the working tree
of 9b05eef, whose 140 MHz layouts 7b19de5 rebuilds byte for byte, and its
release bars and supply run on 7b19de5. Those of earlier releases are in
[doc/releases.rst](doc/releases.rst).

| target | specification | 115 MHz (`psi`, `psi_fill`) | 140 MHz (`psi140`, `psi140_fill`) |
|---|---|---|---|
| throughput, 2,048-pixel lines | at most 2,100 cycles | 2,076 cycles | 2,076 cycles |
| size | about 32,000 cells, at most 64,000 | 32,748 | 32,745 |
| outline | 2:1 at 53%, at most 3,149,850 um2 | 2,509.92 x 1,254.96 um, pins in the order of release 1.1 | the same, frozen against the 115 MHz layout |
| setup, slow corner | met | +1.105 ns; filled +1.007 ns (flow) | +0.024 ns; filled +0.048 ns (flow) |
| hold, fast corner | met | +0.060 ns shift, +0.094 ns func | +0.051 ns shift, +0.104 ns func |
| integration loop, no exception | met | +1.29 ns, filled +1.25 ns | +0.45 ns, filled +0.41 ns |
| SRAM clock lead, slow corner | 0.3 ns and 0.6 ns, at most 0.05 ns short | 0.268 ns at least | 0.577 ns at least, filled 0.584 ns |
| revision register | 0x0105 | `REVISION PASS 0x0105` | the same |
| final netlists against the RTL | equivalent | equivalent | equivalent |
| bench, mutants, coverage | bit-exact, the sign-off's bars | 12 runs pass, 27 of 30 mutants (19 of 20 in control), lines 100% | the same |
| scan | every chain, lengths recorded | 9 chains, 4,737 flops | the same |
| spare cells | kept for metal changes | 49 groups, 833 cells, inputs on their own ties, no load | 50 groups, 850 cells, the same |
| supply power, rows streaming | given to the top with breakdown and drop | 48.4 mW filled (sign-off alone 36.9 mW, 37.0 mW filled) | 58.9 mW filled (sign-off alone 44.9 mW, 44.9 mW filled) |
| static IR drop | the block's 0.5% | 0.128%, 0.129% at the supply figure (judged at 0.5%) | 0.097%, 0.091% filled and at the supply figure |
| DRC, LVS, antennas | clean | clean; filled only TM2.c (pending) | the same |

## Releases

| release | grades | commit | verdict | runs | change |
|---|---|---|---|---|---|
| 1.5 (hand-off) | 115 and 140 MHz | 7b19de5 | `psi`, `psi140` `SIGNOFF PASS`; filled `SIGNOFF OPEN` (TM2.c) | 022, 023 | a new layout of both grades: a held row read from its own line, the status word kept in a core reset, revision 0x0105 |
| 1.4 | 115 and 140 MHz | d213be3 | `SIGNOFF OPEN`, `FAIL` at the release bars | 016, 018, 019, 020, 021 | metal-only ECO: status bit 8, revision 0x0104 |
| 1.3 | 115 and 140 MHz | 40cb23c | routed `SIGNOFF PASS`; filled `SIGNOFF OPEN` (TM2.c) | 014, 015, 020 | height restart, revision register, spare cells |
| 1.2 | 140 MHz | 61a0c81 | routed `SIGNOFF PASS`; filled `SIGNOFF OPEN` (TM2.c) | 013 | the 140 MHz grade, routed and filled |
| 1.1 | 115 MHz | bfc85f6 | `SIGNOFF OPEN` (TM2.c) | 009, 013 | 1.0 with diodes, decap cells and fill |
| 1.0 | 115 MHz | 205d09e | `SIGNOFF PASS` | 007, 013 | without fill |

`make release` builds release 1.5 from a clean checkout with its sign-off,
the release bars and the DEFs against `runs/release-1.5.sha256`. Releases
1.0 to 1.4 are built by `make release-1.0` to `make release` at commit
d213be3, where the ECO patches in `eco/` and the ECO rules
(`flow/eco1.mk`, `flow/eco2.mk`) are part of the build; they stay in the
tree and the current Makefile leaves them out. Each release's narrative,
targets and open points, the views for the chip top and the `make`
targets are in [doc/releases.rst](doc/releases.rst).

## Status

Both routed configurations are `SIGNOFF PASS` with every own check
passing: `psi` in run 022 and `psi140` in run 023. Both filled
configurations are `SIGNOFF OPEN` on TM2.c alone, with every own check
passing. At the release bars `psi` and `psi140` give `SIGNOFF PASS`, and
`psi_fill` and `psi140_fill` `FAIL` on that row (runs 022 and 023). The
rows of [signoff/pending](signoff/pending) that stay open for release 1.5
are these:

* `psi_fill` and `psi140_fill` on `drc:rule/TM2.c`, the TopMetal2 density,
  which belongs to the chip top.
* `fill_extraction` (`tool:`). The sign-off's extraction does not see the
  fill, so the flow's extraction gives the filled slack.
* `spare_pitch`. The spare groups stand on a 185 um grid rather than about
  250 um.
* `bench_length_set_wins` and `bench_restart_disarm`, two cases that the
  bench cannot make, covered by a proof and a unit test.
* `sram_access_power` (`tool:`). The sign-off prices each SRAM access as
  if the macro's three enables were independent and gives the SRAMs a
  third of their power, so the supply figure counts the accesses in a
  window bench and adds the difference.

The rows of the release 1.3 and 1.4 configurations (`psi*_eco1_fill`,
`psi*_eco2*`) stay for those releases, which are built at d213be3.

Two margins are thin. The 140 MHz grade meets setup by +0.024 ns at the
sign-off, on the `res_ready` input budget into a clock gate. The 115 MHz
grade's slow Liberty model gives `ring_clk` a minimum period 33 ps longer
than the timer finds, where the own Liberty check allows 38 ps; a layout
of that grade with other SRAM taps went 21 ps over at the fast corner
(run 023).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `psi.sv` is the top |
| `tb/` | the top-level testbench and the reset and scan check benches as locked; the project's bench is `tb/psi_tb.sv` with `tests/psi_tb.patch` applied |
| `eco/` | the patches, cone registers, spare sites and mappings of the ECO releases 1.3 and 1.4, which run at d213be3 |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and its cases (`cases/`), the bench patch, unit tests, self-test inputs of the checks |
| `constraints/` | SDC by mode (`psi_func`, `psi_shift`) for both grades, with the core period from `clk_period` |
| `flow/` | layout scripts (OpenROAD commands) from floorplan to hand-off, the spare groups (`spares.tcl`), `settings.tcl`, `psi140.tcl` with the values of the 140 MHz grade, and the ECO stages of releases 1.3 and 1.4 (`eco1*`, `eco2*`), which run at d213be3 |
| `scripts/` | own checks and reports, and the scripts of the ECO releases (cone copy, spare sites, mapping check, spare census, GDS comparison, cut at the pin, DEF splice and comparison) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configurations of every release and grade, the specification's locked limits of each grade, modes, feed points, power workloads, open items |
| `designs/` | the design file of the 140 MHz grade and those of the ECO releases (`design.json` is that of the 115 MHz grade) |
| `doc/` | specification ([plan.rst](doc/plan.rst)), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [releases](doc/releases.rst), pin order |
| `runs/` | [table of runs](runs/README.rst), their records, and the recorded sign-off figures |

## Building and testing

The tools the project needs are the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS, Verilator, Yosys with its SystemVerilog reader for the proof of
a mutant, and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model and unit tests, the sign-off's lock, design, bench,
coverage and mutant checks, the flow of both grades through placement with
the equivalence of the placed netlist and the early sign-off, the locked
bench's record on the RTL, the proof of a mutant, and the self-tests of the
own checks. It ends with a line `N passed, N failed`. The latest run, from
a clean clone of a519b22 with an empty environment, took 8 minutes (486 s)
and gave `25 passed, 0 failed` (run 023). The full list is in
[doc/releases.rst](doc/releases.rst).

`build/` is not committed. A stage is rebuilt when the content of its
inputs changes, not their dates.
