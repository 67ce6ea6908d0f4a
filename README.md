# Photometric-stereo surface imager

`psi` is the imaging path of a rail-inspection camera ASIC: one flat hard
macro on IHP SG13G2 that takes a line-scan camera's pixels, lit in turn by
three strobes, registers the lines to a common position, solves the surface
normal of every pixel and integrates it into a height map. It returns one
row of 16-bit height and 12-bit albedo per input line, one pixel per clock,
at 115 MHz. It holds about 32,000 cells and seven 512x64 SRAMs, and is
configured over a 20 MHz register ring.

![Routed layout](doc/layout.png)

*Routed layout of run 003 (commit 8fb262e), drawn by `flow/final_picture.tcl`:
six line SRAMs in three tiers in the west, the previous-row SRAM upright in
the east.*

## Status

**Not signed off.** `make signoff` from a clean checkout of commit a6b9949
(run 004) gave `SIGNOFF OPEN`: 29 checks pass, and the mutant check (25 of
30 caught against a bar of 26) stays open, with its cause, in
[signoff/pending](signoff/pending). Two of the five survivors are equivalent
mutants that the command's proof leaves undecided at this size; `make
mutant-equivalence` shows them equivalent by an exhaustive run of the square
root, so this row is marked as a limit of the command (`tool:`). The
project's own checks on the final layout pass. The size is held by the
command's ceiling of 64,000 cells and by our own count at synthesis (32,212
cells, see the plan's Size section). Global routing
leaves 1 track over the reduced Metal2 capacity on one edge, which the router
resolves with no violation. Every run is in [runs/](runs/).

**RTL freeze.** The RTL is frozen at commit e2541a6 (no RTL change since).
The outline frozen with it is a die of 2,509.92 x 1,254.96 um (2:1), which
`scripts/outline.tcl` derives from the measured cell and SRAM area at 53%
utilization. A later RTL change needs a reason from a report, a review or a
failing test.

| target | specification | measured | source |
|---|---|---|---|
| setup, slow corner, 8.70 ns | met | +1.489 ns (func), +7.340 ns (shift) | runs 003, 004, sign-off |
| hold, fast and slow corner | met | +0.031 ns fast, +0.172 ns slow | runs 003, 004, sign-off |
| integration loop, no exception | met | +1.52 ns setup at slow | runs 003, 004, `make port-slack` |
| result stream, no exception | met | outputs +1.99 ns worst, `res_ready` +1.53 ns | runs 003, 004, `make port-slack` |
| throughput, 2,048-pixel lines | at most 2,100 cycles | 2,076 cycles | bench `test=workload` |
| size | about 32,000 cells | 32,212 at 1,024 seed entries | runs 003, 004 |
| outline | 2:1 at 53% | 2,509.92 x 1,254.96 um, 54.5% after routing | runs 003, 004 |
| port registers near the mean clock arrival | 300 ps | 54 ps worst | runs 003, 004, `make clock-report` |
| static IR drop | 3% per rail | 0.068% (feeds at modelled TopMetal2 straps) | run 004, sign-off |
| DRC, LVS, antennas | clean | clean | runs 003, 004, sign-off |
| mutants | 26 of 30 | 25 of 30 (open) | runs 003, 004, sign-off |

The per-port slacks are in `build/psi/6_final_ports.txt` after `make
port-slack`. Runs 003 and 004 have the same layout (same final DEF); the
figures are in [runs/003-routed-signoff.rst](runs/003-routed-signoff.rst) and
[runs/004-final-signoff.rst](runs/004-final-signoff.rst).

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
SRAM supply, reset and scan checks with their self-tests, the exhaustive
square-root check of the undecided mutants, and ends with a
line `N passed, N failed`. From a clean clone it takes about 4 minutes.

Other targets:

| target | what it builds |
|---|---|
| `make place` | the placed database, `build/psi/3_place.odb` |
| `make layout` | clock trees, routing, the final database, GDS and picture |
| `make signoff` | the layout, the whole sign-off command, then the own checks on the final layout (about 20 minutes) |
| `make handoff` | the views for the chip top in `build/psi/handoff/` (GDS, LEF, netlists, Liberty per corner, SPEF, SDC, pin order) |

`build/` is not committed; a stage is rebuilt when the content of its inputs
changes, not their dates.
