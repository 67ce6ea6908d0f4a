# Photometric-stereo surface imager

`psi` is the imaging path of a rail-inspection camera ASIC: one flat hard
macro on IHP SG13G2 that takes a line-scan camera's pixels, lit in turn by
three strobes, registers the lines to a common position, solves the surface
normal of every pixel and integrates it into a height map. It returns one
row of 16-bit height and 12-bit albedo per input line, one pixel per clock,
at 115 MHz. It holds about 32,000 cells and seven 512x64 SRAMs, and is
configured over a 20 MHz register ring.

![Routed layout](doc/layout.png)

*Routed layout of the release run 007 (commit 205d09e, the layout of run
005), drawn by `flow/final_picture.tcl`:
six line SRAMs in three tiers in the west, the previous-row SRAM upright in
the east.*

## Status

**Released as 1.0 and signed off.** `make release` from a clean checkout of
commit 205d09e (run 007) gave `SIGNOFF PASS psi: 31 passed` both for the
whole sign-off and for `signoff run --release`, with no sign-off check open. Every
own check on the final layout passes. The floorplan, SRAM supply, scan,
four-state reset, port-slack, hand-off and Liberty checks are each shown
failing on a fault that the sign-off command plants in a copy of the
project (seven `[[fault]]` entries). The layout is that of run 005 (commit e06310d, same
final DEF in runs 005, 006 and 007), whose figures were recorded and which
`record` holds the later runs to.

- **Mutants:** 26 of 30 caught (the bar) and 19 of 20 in control. The
  survivors are two equivalent square-root mutants that the command's proof
  leaves undecided (`make mutant-equivalence` shows them equivalent) and
  three registers without reset whose reset value no port can show
  ([runs/005-closure.rst](runs/005-closure.rst)).
- **Routing and hold:** global routing ends without overflow, and a hold
  ECO on the routed database keeps at least 0.05 ns at the fast corner.
- **Size:** held by the command's ceiling of 64,000 cells and by our own
  count at synthesis (32,212 cells, see the plan's Size section).

**Open.** The block carries no fill and is below the kit's minimum
densities (Activ 30.8%, Metal1 to Metal5 10 to 25%). The fill is the chip
top's ([doc/integration.rst](doc/integration.rst), `make density-report`).
It stands as a row of the project's own in
[signoff/pending](signoff/pending), added after run 007; `signoff run
--release` on the release build with that row gave the same `SIGNOFF PASS
psi: 31 passed`. The sign-off DRC does not judge density, and the release run's DRC leaves
out the kit's extra rules, which the `make signoff` run before it passed.
Every run is in [runs/](runs/).

**RTL freeze.** The RTL is frozen at commit e2541a6 (no RTL change since).
The outline frozen with it is a die of 2,509.92 x 1,254.96 um (2:1), which
`scripts/outline.tcl` derives from the measured cell and SRAM area at 53%
utilization, and which the locked limits now hold as a goal.

| target | specification | measured (run 005 layout, held by runs 006 and 007) | source |
|---|---|---|---|
| setup, slow corner, 8.70 ns | met | +1.493 ns (func), +7.380 ns (shift) | sign-off |
| hold, fast and slow corner | met | +0.090 ns func and +0.078 ns shift at fast, +0.232 ns at slow | sign-off |
| integration loop, no exception | met | +1.52 ns setup at slow | `make port-slack`, [runs/005-paths.txt](runs/005-paths.txt) |
| result stream, no exception | met | outputs +1.99 ns worst, `res_ready` +1.52 ns | `make port-slack`, [runs/005-paths.txt](runs/005-paths.txt) |
| throughput, 2,048-pixel lines | at most 2,100 cycles | 2,076 cycles | bench `test=workload` |
| size | about 32,000 cells | 32,212 at 1,024 seed entries | synthesis, sign-off |
| outline | 2:1 at 53%, at most 3,149,850 um2 | 2,509.92 x 1,254.96 um, 54.5% after routing | sign-off goal |
| port registers near the mean clock arrival | 300 ps | 69 ps worst | `make clock-report` |
| static IR drop | 3% per rail in total, the block's share 0.5% | 0.068% in the block (feeds at modelled TopMetal2 straps every 300 um) | sign-off |
| DRC, LVS, antennas | clean | clean, 0 router violations; 0 in the strict antenna reading | sign-off, `make antenna-strict` |
| density of the kit's deck | kit's minimums, with the top's fill | below the minimums without fill (open, the top's fill) | `make density-report` |
| final netlist against the RTL | equivalent | equivalent (`scan_en` at 0) | `make equiv-final` |
| global routing | no overflow | 0 congested gcells | `build/psi/5_1_congestion.txt`, [runs/005-closure.rst](runs/005-closure.rst) |
| mutants | 26 of 30 | 26 of 30, 19 of 20 in control | sign-off |

The figures are those of run 005, from the sign-off report and the project's
own checks. The strict antenna, density and final-netlist equivalence rows
come from runs 006 and 007 on the same layout. The worst paths are in
[runs/005-paths.txt](runs/005-paths.txt). The slack of every result-stream
port and of the integration loop on that run's routed database (commit
e06310d, `make port-slack`, extracted parasitics, no timing exception), copied
from runs/005-paths.txt:

<details><summary>Result-stream ports and the loop</summary>

| port | dir | setup at slow, ns | hold at fast, ns |
|---|---|---|---|
| `res_albedo[0]` | out | +2.10 | +0.13 |
| `res_albedo[1]` | out | +2.06 | +0.14 |
| `res_albedo[2]` | out | +2.09 | +0.13 |
| `res_albedo[3]` | out | +2.08 | +0.13 |
| `res_albedo[4]` | out | +2.07 | +0.13 |
| `res_albedo[5]` | out | +2.08 | +0.13 |
| `res_albedo[6]` | out | +2.10 | +0.13 |
| `res_albedo[7]` | out | +2.08 | +0.13 |
| `res_albedo[8]` | out | +2.00 | +0.17 |
| `res_albedo[9]` | out | +2.08 | +0.13 |
| `res_albedo[10]` | out | +2.07 | +0.14 |
| `res_albedo[11]` | out | +1.99 | +0.17 |
| `res_height[0]` | out | +2.08 | +0.13 |
| `res_height[1]` | out | +2.00 | +0.17 |
| `res_height[2]` | out | +2.09 | +0.13 |
| `res_height[3]` | out | +2.07 | +0.14 |
| `res_height[4]` | out | +2.06 | +0.14 |
| `res_height[5]` | out | +2.08 | +0.13 |
| `res_height[6]` | out | +2.09 | +0.13 |
| `res_height[7]` | out | +2.06 | +0.14 |
| `res_height[8]` | out | +2.06 | +0.14 |
| `res_height[9]` | out | +2.07 | +0.14 |
| `res_height[10]` | out | +1.99 | +0.17 |
| `res_height[11]` | out | +2.06 | +0.14 |
| `res_height[12]` | out | +2.08 | +0.13 |
| `res_height[13]` | out | +2.08 | +0.13 |
| `res_height[14]` | out | +2.08 | +0.13 |
| `res_height[15]` | out | +2.08 | +0.13 |
| `res_last` | out | +1.99 | +0.17 |
| `res_ready` | in | +1.52 | +0.17 |
| `res_valid` | out | +2.01 | +0.15 |
| integration loop (`u_integrator.height`) |  | +1.52 | +0.33 |

</details>

## Release 1.0

Release 1.0 is commit 205d09e, tagged `v1.0`, and its release run is run 007
([runs/007-release.rst](runs/007-release.rst)). Both the whole sign-off and
the release bars gave `SIGNOFF PASS psi: 31 passed`. The figures above are
the recorded ones of run 005 on the same layout. The commits after 205d09e
change only the records, this README and log excerpts.

The views for the chip top are built from the final routed database with:

    make layout handoff

They land in `build/psi/handoff/` and are checked against the RTL and the
pin order on the way:
- GDS and LEF;
- the netlist without and with supplies;
- Liberty at the slow, typical and fast corners, each from its own session;
- SPEF per corner;
- the functional and the scan-shift SDC;
- the pin list.

`make liberty-check` then holds the models to the routed timing.
[doc/integration.rst](doc/integration.rst) says what the top must do with
each view:
- the static-drop share and the feed points;
- the clock insertion delays and the figure to balance against;
- the antenna areas at the pins;
- the resets and the scan hookup;
- the port budgets.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `psi.sv` is the top |
| `tb/` | the top-level testbench and the reset and scan check benches |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and the cases it writes (`cases/`), unit tests, self-test inputs of the checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and hand-off scripts (OpenROAD commands) |
| `scripts/` | own checks and reports: outline, floorplan, scan chains, clocks, port slack, pin order, hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configuration, the specification's locked limits, feed points, open items |
| `doc/` | specification ([plan.rst](doc/plan.rst)), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), pin order |
| `runs/` | table of runs, their records, and the recorded sign-off figures |

## Building and testing

The tools the project needs are the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS, Verilator, and Python 3. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, the unit tests of the RTL, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the placed DEF, the floorplan,
SRAM supply, reset and scan checks with their self-tests, the self-test of
the strict antenna count, the exhaustive
square-root check of the undecided mutants, and ends with a
line `N passed, N failed`. From a clean clone it takes about 4 minutes.

Other targets:

| target | what it builds |
|---|---|
| `make place` | the placed database, `build/psi/3_place.odb` |
| `make layout` | clock trees, routing, the hold ECO, the final database, GDS and picture |
| `make signoff` | the layout, the whole sign-off command, then the own checks on the final layout and the timing excerpt `build/signoff/paths_excerpt.txt` (about 30 minutes) |
| `make antenna-strict` | the kit's antenna deck in its stricter reading on the final GDS (about 9 minutes; also run by `make signoff`) |
| `make density-report` | the kit's density deck on the final GDS, a report since the block carries no fill (about 8 minutes) |
| `make release` | `make signoff`, then `signoff run --release` on the same build (about 40 minutes) |
| `make liberty-check` | the slow and fast timing models against the routed timing |
| `make handoff` | the views for the chip top in `build/psi/handoff/` (GDS, LEF, netlists, Liberty per corner, SPEF, SDC, pin order) |

`build/` is not committed; a stage is rebuilt when the content of its inputs
changes, not their dates.
