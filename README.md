# Photometric-stereo surface imager

`psi` is the imaging path of a rail-inspection camera ASIC: one flat hard
macro on IHP SG13G2 that takes a line-scan camera's pixels, lit in turn by
three strobes, registers the lines to a common position, solves the surface
normal of every pixel and integrates it into a height map. It returns one
row of 16-bit height and 12-bit albedo per input line, one pixel per clock,
at 115 MHz. It holds about 32,000 cells and seven 512x64 SRAMs, and is
configured over a 20 MHz register ring.

![Placed layout](doc/layout.png)

*Placed layout of run 002 (commit 146c6b3): six line SRAMs in three tiers in
the west, the previous-row SRAM upright in the east.*

## Status

Placed at 8.70 ns on the designed floorplan. Not signed off: no clock tree,
routing or whole sign-off run yet. Open items are in
[signoff/pending](signoff/pending), and every run is in [runs/](runs/).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 8.70 ns | WNS +0.97 ns, placed, ideal clocks | run 002 |
| integration loop slack | no exception | +1.47 ns, placed, ideal clocks | run 002 |
| throughput, 2,048-pixel lines | at most 2,100 cycles | 2,076 cycles | bench `test=workload` |
| size | about 32,000 cells | 32,219 cells at 1,024 seed entries | run 001 |
| outline | 2:1 at 53% | 2,509.92 x 1,254.96 um, 53.7% placed | run 002 |
| hold at the fast corner | met | not yet measured | |
| static IR drop | 3% per rail | not yet measured | |
| DRC, LVS | clean | not yet run | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `psi.sv` is the top |
| `tb/` | the top-level testbench and the reset and scan check benches |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and the cases it writes (`cases/`), unit tests, check self-tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement and check scripts (OpenROAD commands) |
| `scripts/` | own checks: outline, floorplan, scan chains |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification ([plan.rst](doc/plan.rst)), [interface](doc/interface.rst), [design review](doc/design_review.rst) |
| `runs/` | table of runs and their records |

## Building and testing

The tools the project needs are the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS, Verilator, and Python 3. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the placed DEF, the floorplan,
SRAM supply, reset and scan checks with their self-tests, and ends with a
line `N passed, N failed`.

`make place` builds the placed database in `build/psi/`. `build/` is not
committed; a stage is rebuilt when the content of its inputs changes.
