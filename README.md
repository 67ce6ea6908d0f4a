# Photometric-stereo surface imager

`psi` is the imaging path of a rail-inspection camera ASIC: one flat hard
macro on IHP SG13G2 that takes a line-scan camera's pixels, lit in turn by
three strobes, registers the lines to a common position, solves the surface
normal of every pixel and integrates it into a height map. It returns one
row of 16-bit height and 12-bit albedo per input line, one pixel per clock,
at 115 MHz. It holds about 32,000 cells and seven 512x64 SRAMs, and is
configured over a 20 MHz register ring.

![Routed layout](doc/layout.png)

*Routed layout of release 1.0 (commit 205d09e, run 007), drawn by
`flow/final_picture.tcl`: six line SRAMs in three tiers in the west, the
previous-row SRAM upright in the east. Release 1.1 is this layout with
diodes, decap cells and fill, which the picture does not show.*

## Status

**The hand-off is release 1.1, commit bfc85f6 (run 009).** It is the
routed database of release 1.0 after one ECO stage (`flow/fill.tcl`): a
diode beside the input buffer of each of the six scan inputs whose own
wiring took more than half of the kit's antenna ratio, decap cells in place
of filler cells, metal fill on Metal1 to Metal5 and TopMetal1, and Activ
fill in the GDS. `make release` from a clean checkout of that commit gave,
for the whole sign-off of its own configuration (`signoff/psi_fill.toml`),
`SIGNOFF OPEN psi_fill: 31 passed; open: drc`, and for `signoff run
--release` on the same build `SIGNOFF FAIL psi_fill: 31 passed; failed:
drc`, because the release bars allow nothing open. The one open item is the
kit's TopMetal2 density (TM2.c, 0% against 25%): TopMetal2 belongs to the chip top (specification,
Layers), so the block draws nothing on it, and the row in
[signoff/pending](signoff/pending) says so. **Release 1.1 is therefore not
signed off by the release bars while that row stands.** Every other check
of the command passed, with the kit's extra DRC rules, and so did every own
check on the filled layout. The commits after bfc85f6 change only the
records, the documents and the log excerpts.

**Release 1.0, commit 205d09e (run 007),** has no fill and still passes its
own configuration (`signoff/psi.toml`) with `SIGNOFF PASS psi: 31 passed`,
also at the release bars. It is below the kit's densities and leaves six scan
inputs less than half of the kit's antenna ratio, which is why it is not
the hand-off.

- **Timing with the fill:** the sign-off command's extraction does not see
  fill: it wrote the same parasitics with the fill and with it deleted. Its
  slack (+1.493 ns setup, +0.078 ns hold) is therefore that of the layout
  without fill. The flow's extraction sees the fill as capacitance to ground
  (6.6% more capacitance in all), and with it the worst setup slack at the
  slow corner fell by 0.03 ns and the worst hold slack at the fast corner by
  0.003 ns. Every result-stream port and the loop stay positive with it
  (`make FINAL_STAGE=7_fill port-slack`), and the hand-off views are made
  from that extraction. See [runs/008-release-1.1.rst](runs/008-release-1.1.rst),
  which records runs 008 and 009.
- **Frozen:** against the 1.0 database the check finds the logic, the pins
  and their order, the outline and the clock tree unchanged. It counts 7
  nets rerouted, where a comparison of the two DEFs finds only the six diode
  nets changed; the seventh was not identified.
- **Mutants:** 26 of 30 caught (the bar) and 19 of 20 in control. The
  survivors are two equivalent square-root mutants that the command's proof
  leaves undecided (`make mutant-equivalence` shows them equivalent) and
  three registers without reset whose reset value no port can show
  ([runs/005-closure.rst](runs/005-closure.rst)).

**RTL freeze.** The RTL is frozen at commit e2541a6 (no RTL change since).
The outline frozen with it is a die of 2,509.92 x 1,254.96 um (2:1), which
`scripts/outline.tcl` derives from the measured cell and SRAM area at 53%
utilization, and which the locked limits now hold as a goal.

| target | specification | release 1.1 (run 009) | source |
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

| release | commit | run | verdict | what it is |
|---|---|---|---|---|
| 1.1 (hand-off) | bfc85f6 | 009 | `SIGNOFF OPEN`, open only `drc` `rule/TM2.c`; `FAIL` at the release bars for that row | 1.0 with input diodes, decap cells and fill, by ECO |
| 1.0 | 205d09e | 007 | `SIGNOFF PASS psi: 31 passed`, also at the release bars | without fill |

Both are named by their commits. `make release` builds release 1.1 from a
clean checkout: the 1.0 layout, the ECO stage, the GDS with fill, the whole
sign-off of `signoff/psi_fill.toml`, the own checks on the filled layout,
then `signoff run --release`. `make release-1.0` does the same for 1.0.

The views for the chip top are built from the filled database with:

    make layout-fill
    make FINAL_STAGE=7_fill handoff

They land in `build/psi/handoff_7_fill/` and are checked against the RTL
and the pin order on the way:
- GDS with fill, and LEF;
- the netlist without and with supplies;
- Liberty at the slow, typical and fast corners, each from its own session;
- SPEF per corner, with the fill;
- the functional and the scan-shift SDC;
- the pin list.

`make FINAL_STAGE=7_fill liberty-check` then holds the models to the routed
timing with the fill, and `make FINAL_STAGE=7_fill antenna-margins` holds
every input of the abstract to half the kit's antenna ratio.
[doc/integration.rst](doc/integration.rst) says what the top must do with
each view:
- the fill, which the top must keep out of the outline on every layer but
  TopMetal2;
- the static-drop share and the feed points;
- the clock insertion delays and the figure to balance against;
- the antenna areas and margins at the pins;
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
line `N passed, N failed`. It also runs the self-test of the antenna
margin check. From a clean clone it takes about 4 minutes.

Other targets:

| target | what it builds |
|---|---|
| `make place` | the placed database, `build/psi/3_place.odb` |
| `make layout` | clock trees, routing, the hold ECO, the final 1.0 database, GDS and picture |
| `make layout-fill` | the ECO stage of release 1.1 on that database, `build/psi/7_fill.odb`, and its GDS with fill |
| `make signoff` | the 1.0 layout, the whole sign-off command on `signoff/psi.toml`, then the own checks on the final layout and the timing excerpt `build/signoff/paths_excerpt.txt` (about 30 minutes) |
| `make signoff-fill` | the same for release 1.1 on `signoff/psi_fill.toml`, with the antenna margin and density checks (about 45 minutes) |
| `make release` | `make signoff-fill`, then `signoff run --release` on the same build |
| `make release-1.0` | `make signoff`, then `signoff run --release` on `signoff/psi.toml` |
| `make antenna-strict` | the kit's antenna deck in its stricter reading on the final GDS (about 9 minutes; also run by the sign-off targets) |
| `make density-report` | the kit's density deck on the final GDS, a report (about 8 minutes) |
| `make liberty-check` | the slow and fast timing models against the routed timing |
| `make handoff` | the views for the chip top (GDS, LEF, netlists, Liberty per corner, SPEF, SDC, pin order) |

The own checks, the hand-off and the reports read the 1.0 database unless
`FINAL_STAGE=7_fill` is given, and then write into folders of their own
(`build/psi/handoff_7_fill/` and so on).

`build/` is not committed; a stage is rebuilt when the content of its inputs
changes, not their dates.
