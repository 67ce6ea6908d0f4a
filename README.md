# Photometric-stereo surface imager

`psi` is the imaging path of a rail-inspection camera ASIC: one flat hard
macro on IHP SG13G2 that takes a line-scan camera's pixels, lit in turn by
three strobes, registers the lines to a common position, solves the surface
normal of every pixel and integrates it into a height map. It returns one
row of 16-bit height and 12-bit albedo per input line, one pixel per clock.
It holds about 32,000 cells and seven 512x64 SRAMs and is configured over a
20 MHz register ring. Two speed grades, 115 MHz and 140 MHz, share the RTL,
outline and pins. Release 1.3 added a height restart, a revision register
and spare cells to both grades as an ECO on their routed layouts. Release
1.4 adds a status flag for a refused line length and moves the revision to
0x0104 in the metal layers alone, so the chip top keeps every base-layer
mask of release 1.3.

![Routed layout](doc/layout.png)

*Routed layout of the 140 MHz grade (run 012), drawn by `flow/final_picture.tcl`.*

## Targets

The hand-off is release 1.4 (commit d213be3). Each grade has a routed and a
filled configuration, and a figure given once holds for both unless it says
"filled". The sources of the figures and the targets of earlier releases
are in [doc/releases.rst](doc/releases.rst).

| target | specification | 115 MHz (`psi_eco2`, `psi_eco2_fill`) | 140 MHz (`psi140_eco2`, `psi140_eco2_fill`) | run |
|---|---|---|---|---|
| base | release 1.3 as built from 40cb23c | 1.3 and 1.4 DEFs rebuilt to their hashes | the same | 016, 019 |
| throughput, 2,048-pixel lines | at most 2,100 cycles | 2,076 cycles | 2,076 cycles | 009, 013 |
| size | about 32,000 cells, at most 64,000 | 32,212 (release 1.1) | 32,463 (release 1.2) | 009, 013 |
| outline | 2:1 at 53%, at most 3,149,850 um2 | 2,509.92 x 1,254.96 um | the same | 009, 012 |
| frozen | base layers, pins, pin order, outline, clock tree, Via4 to TopMetal1 | passed | passed | 019 |
| masks changed | only what the connections need | Via1, Metal2, Via2, Metal3 | the same | 018, 019 |
| setup, slow corner | met | +1.493 ns, filled +1.381 ns (flow) | +0.131 ns, filled +0.064 ns (flow) | 019 |
| hold, fast corner | met | +0.075 ns shift, +0.089 ns func | +0.062 ns shift, +0.065 ns func | 019 |
| integration loop, no exception | met | +1.52 ns, filled +1.49 ns | +0.51 ns, filled +0.48 ns | 019 |
| path classes against release 1.3 | no loss over 20 ps | no loss | no loss | 019 |
| cells added, removed, moved, resized | 0 | 0 in the DEFs (the sign-off counts 3 added and 3 removed) | the same | 019 |
| `nets_rerouted` | the mapping's nets (35, 34), filled also the fill as one net (36, 35) | 35, filled 36 | 34, filled 35 | 019, filled 021 (`--only frozen,goals`) |
| revision register | 0x0104 | `REVISION PASS 0x0104` | the same | 019 |
| final netlists against the 1.4 RTL | equivalent | equivalent | equivalent | 019 |
| bench, mutants, coverage | bit-exact, the release's bars | 12 runs pass, 26 of 30 mutants, lines 100% | the same | 019 |
| scan | every chain, lengths recorded | 9 chains, chain 8 (`ring_clk`) 388 flops | the same | 019 |
| spare cells | unmapped use fails | 12 used, 787 of 799 free | the same | 019 |
| supply power, rows streaming | given to the top with breakdown and drop | 48.3 mW filled (sign-off alone 36.8 mW, 36.9 mW filled) | 59.3 mW filled (sign-off alone 45.4 mW, 45.4 mW filled) | 021 |
| power, whole workload run (average of a run that starts from empty) | recorded against release 1.3 | 25.83 mW routed, 25.88 mW filled | 31.72 mW routed, 31.77 mW filled | 019 |
| static IR drop | the block's 0.5% | 0.077% at the supply figure; whole run 0.068% | 0.087% at the supply figure; whole run 0.081%, filled 0.076% | 021, 019 |
| DRC, LVS, antennas | clean | clean, filled only TM2.c (pending) | the same | 019 |

## Releases

| release | grades | commit | verdict | runs | change |
|---|---|---|---|---|---|
| 1.4 (hand-off) | 115 and 140 MHz | d213be3 | `SIGNOFF OPEN`, `FAIL` at the release bars | 016, 018, 019, 020, 021 | metal-only ECO: status bit 8, revision 0x0104 |
| 1.3 | 115 and 140 MHz | 40cb23c | routed `SIGNOFF PASS`; filled `SIGNOFF OPEN` (TM2.c) | 014, 015, 020 | height restart, revision register, spare cells |
| 1.2 | 140 MHz | 61a0c81 | routed `SIGNOFF PASS`; filled `SIGNOFF OPEN` (TM2.c) | 013 | the 140 MHz grade, routed and filled |
| 1.1 | 115 MHz | bfc85f6 | `SIGNOFF OPEN` (TM2.c) | 009, 013 | 1.0 with diodes, decap cells and fill |
| 1.0 | 115 MHz | 205d09e | `SIGNOFF PASS` | 007, 013 | without fill |

`make release` builds release 1.4 from a clean checkout with its sign-off
and release bars, and `make release-1.3` down to `make release-1.0` build
the earlier ones. Each release's narrative, targets and open points, the
views for the chip top and the `make` targets are in
[doc/releases.rst](doc/releases.rst).

## Status

Release 1.3's routed configurations (`psi_eco1`, `psi140_eco1`) are
`SIGNOFF PASS`, also at the release bars (runs 015 and 020). No release
1.4 configuration is signed off. The routed ones are `SIGNOFF OPEN` only on
the two `tool:` goal rows, the filled ones on those rows and TM2.c, and
the release bars fail on those rows (runs 019 and 020; the whole runs
again in run 021, with the power window and the corrected bound). The rows of
[signoff/pending](signoff/pending) that stay open are these:

* `psi_fill`, `psi140_fill`, `psi_eco1_fill`, `psi140_eco1_fill`,
  `psi_eco2_fill` and `psi140_eco2_fill` on `drc:rule/TM2.c`, the
  TopMetal2 density, which belongs to the chip top.
* `fill_extraction` (`tool:`). The sign-off's extraction does not see the
  fill, so the flow's extraction gives the filled slack.
* `spare_pitch`. The spare groups stand on a 185 um grid rather than about
  250 um.
* `psi*_eco2*:goals:cells_added` and `psi*_eco2*:goals:cells_removed`
  (`tool:`). The sign-off counts the three revision tie pairs that swap as
  cells added and removed, while the DEF comparison shows none.
* `bench_length_set_wins` and `bench_restart_disarm`, two cases that the
  bench cannot make, covered by a proof and a unit test.

* `sram_access_power` (`tool:`). The sign-off prices each SRAM access as
  if the macro's three enables were independent and gives the SRAMs a
  third of their power, so the supply figure counts the accesses in a
  window bench and adds the difference (run 021,
  [runs/021-steady-power.rst](runs/021-steady-power.rst)).

The row `psi*_eco2_fill:goals:nets_rerouted` is gone. Its bound was at
fault, because it left out the fill that the sign-off counts as one net.
The power notes now give the chip top the supply power with rows
streaming, 48.3 mW at 115 MHz and 59.3 mW at 140 MHz, in place of the
whole-run averages ([doc/integration.rst](doc/integration.rst), Supply
power). The figures of this README come from runs 019 (on d213be3) and
021 (power on ddd7a79, goals on the configurations of 35990e8, whole
sign-offs on 441df2b and 6f9b17e), all on the layouts of d213be3; the
commits after it change no layout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `psi.sv` is the top |
| `tb/` | the top-level testbench and the reset and scan check benches, as released |
| `eco/` | the patches of releases 1.3 and 1.4 (RTL, unit tests, model, cases, bench), the cone registers and spare sites of 1.3, the mappings of 1.4, and the released bench's records on the patched RTL |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and its cases (`cases/`), unit tests, self-test inputs of the checks |
| `constraints/` | SDC by mode (`psi_func`, `psi_shift`) for both grades, with the core period from `clk_period` |
| `flow/` | layout scripts (OpenROAD commands) from floorplan to hand-off, the ECO stages (`eco1*`, `eco2*`), `settings.tcl`, and `psi140.tcl` with the values of the 140 MHz grade |
| `scripts/` | own checks and reports, the ECO's cone copy and spare sites, and release 1.4's mapping check, spare census, GDS comparison, cut at the pin, DEF splice and DEF comparison |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configurations of every release and grade, the specification's locked limits of each grade, modes, feed points, power workloads, open items |
| `designs/` | the design files of the 140 MHz grade and of the ECO layouts (`design.json` is that of the 115 MHz grade) |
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
the equivalence of the placed netlist and the early sign-off, and the
self-tests of the own checks. It repeats the tests on patched copies of the
RTL for releases 1.3 and 1.4. It ends with a line `N passed, N failed`.
The latest run, from a clean clone of 11ea64c with an empty environment,
took 13 minutes (799 s) and gave `34 passed, 0 failed` (run 021). The full
list is in [doc/releases.rst](doc/releases.rst).

`build/` is not committed. A stage is rebuilt when the content of its
inputs changes, not their dates.
