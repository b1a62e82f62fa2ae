# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![routed design](doc/images/routed.png)

The picture shows run P19 after detailed routing (the flow's final routing view, halved by
`make -f Makefile.flow routed-picture`): store column in the north-west with its four channels, FFT banks under the
closed north-east notch with table A under FFT bank 1, table B in the south-east corner. The white crosses at
banks 1, 3 and 5 mark the router's remaining Metal5 shorts.

**State: not signed off.** The last whole sign-off run on a detail-routed database,
`signoff run signoff/senna_doa.toml -j 8 --record` on run P18 at commit `817f949`, ended in **SIGNOFF FAIL**
(routing and LVS: 6 Metal5 shorts; slack: setup -1.04 ns, recovery -0.87 ns, hold -0.21 ns; electrical; clock slew).
The closure runs that followed (P21, P22; Runs, records R10 to R12) changed the reset distribution (a release
register for each unit), the memory grids (straps 12 um clear of the pin edges), the flow's parasitics (sign-off's
cut resistances and capacitance scaling), the drivers at the memory pins, repair at global route and the store
channel width (110 um). They reach global routing, which now stops on any overflow: 4 units remain in P22 at the
east end of store channel 2, so no database since P18 has been detail-routed or signed off. The figures below are
P18's unless a row names another run. The revision with both ECOs has its patches, bench and flow (`Makefile.eco`);
ECO 1 was placed and routed on P19 (equivalence and frozen checks pass, update path -1.79 ns), ECO 2 is not yet
routed, and neither revision is signed off, so there is no release 1.0 yet.

## Targets and results

RTL of commit `39af4ea` (frozen). Sign-off figures are from the whole run on P18 (flow of `817f949`, 8 threads,
`runs/reports/signoff_p18.txt`); bench, coverage and mutants from the same run.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 256 cycles a detection | 222 cycles | sign-off bench, `test=workload` |
| refiner iteration | 68 cycles | 65 cycles | sign-off bench, every run |
| snapshot-buffer loop | 480 cycles | 430 cycles | sign-off bench, every run |
| descriptor wait | 256 cycles | 65 cycles (66 worst over all runs) | sign-off bench, every run |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | P18 sign-off, CI |
| mutants | sign-off bars | 93.3% (28 of 30), control 80% | P18 sign-off, CI |
| cells at synthesis | about 31,000 (`ROT_LANES` 1 or 2) | 66,794 logic cells with `ROT_LANES` = 1 (71,139 with ties and buffers) | P18 sign-off |
| utilization over the L | 45% at the start | 44.70% (scan-mapped cells plus macros over the L core) | P12, `scripts/check_utilization.py` |
| outline | L, notch 40% x 45% | frozen: die 2,390 x 2,390 um, notch x 1,434 to 2,390 um, y 1,314.5 to 2,390 um | synthesis of P4 |
| store channels | at least 26 um of rows (DR-5) | 86.9 um in 110 um channels | P22, `scripts/check_channels.py` |
| global routing | no overflow | 4 (store channel 2's east end) | P22 |
| scan | 8 chains within 1%, flushed | 8 chains of 898 or 899 flops; all flush in simulation of the routed netlist | P19, `make scan-flush` |
| clock tree | leaves of 8, 6 near the revision registers, SRAM pins 0.6 to 1.0 ns early, register skew 0.35 ns at slow | widest leaf 8, 6 near the revision registers; insertion 2.89 ns, skew 0.772 ns; SRAM lead 0.686 ns (designed tree, not yet in the flow: skew 0.393 ns, record R11) | P21 tree, `make clock-check` |
| core clock | 7.30 ns at slow, hold at fast | setup -1.04 ns (235 endpoints), recovery -0.87 ns, hold -0.21 ns; fast setup +2.05 ns | P18 sign-off |
| port skew | sign-off bars | 0.25 ns (clk_core), 0.19 ns (clk_csr) at slow | P18 sign-off |
| routing | Metal1 to Metal5, no violation | 6 Metal5 shorts; 4.70 m of wire, nothing above Metal5; antennas 0 | P18 sign-off |
| static drop | 3% per rail | 0.137% (VSS), 0.119% (VDD) on the workload's activity | P18 sign-off |
| power | reported | 57.8 mW at typical, workload run | P18 sign-off |
| DRC, LVS | clean | DRC 0 markers; LVS 1 short (the routing shorts), 0 opens | P18 sign-off |

`ROT_LANES` is 1. A second lane adds about 21,000 cells to the refiner and is not needed for throughput. The cell
count is 2.2 times the plan's 31,000. Most of it is arithmetic that the specification fixes: the refiner's 22-bit
block-scaled sums and 46-bit gradient and Hessian products, which the review case R2-1 made necessary for residual
Doppler resolution, the beam unit's four 17x16 multipliers, and the snapshot buffer's two 64:1 read multiplexers.
The locked size limit (1.5 times 62,000 cells) is met; the plan's figure is not.

## RTL freeze and outline

RTL is frozen at commit `39af4ea`. From there on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The outline that 45% utilization gave at freeze is fixed in `Makefile.flow`
(`OUTLINE_FIXED_SIDE`):

| item | value |
|---|---|
| bounding box | 2,390.00 x 2,390.00 um |
| notch | x 1,434.0 to 2,390.0 um, y 1,314.5 to 2,390.0 um (40% by 45%) |
| core | 10.08 um inside the die edge; 4,608,340 um2 over the L |
| die area | 4,683,922 um2 over the L (5,712,100 um2 bounding box) |
| measured by | synthesis of run P4: 1,020,801 um2 of scan-mapped cells plus 1,036,955 um2 of macros, 44.65% |

## Sign-off

`signoff run signoff/senna_doa.toml -j 8 --record` on P18 (commit `817f949`, both modes, slow, typical and fast)
took 20 minutes and ended in SIGNOFF FAIL. `runs/reports/signoff_p18.txt` holds its result lines, and Runs, record
R9, the causes.

| result on P18 | checks |
|---|---|
| pass | lock, design, size, bench, structure, crossings, equiv, placement, coverage, grid, gatesim, macros, mutants, rtl, goals |
| pass, with a stale pending row | antenna, parasitics, power, corners, constrained, exceptions, sdc, ir, drc (rows removed since) |
| open | routing (6 shorts), lvs (1 short), slack, electrical, clocks |
| not applicable | rebuilt, frozen, levels, faults |

Every open item stands in `signoff/pending` with its figure and reason. The project's own checks: `make
flow-checks` passes on the placed database (P12, which P13 to P20 share), `make clock-check` fails on the SRAM lead
(0.544 ns at slow on P19), `make scan-flush` passes on P19's routed netlist, `make x-check` passes in CI. Report
excerpts are in `runs/reports/`.

The repair stage on the routed database (`make -f Makefile.flow route-repair`, between `route` and `finish`)
extracts parasitics in a session of its own, moves the gather's coefficient gate to the product gate's clock net,
splits clock drivers over the fanout limit, buffers far register sinks, repairs slew, capacitance, setup and hold,
and reroutes every touched net and the shorted ones. P19 left 14 shorts and read -4.70 ns in the flow's report,
because the nets that it changed had no parasitics source; P20, with placement estimates for them, estimated 0.00
ns but left 41 shorts. Neither was signed off.

## What is closed and what is open

Closed:

* Specification (`spec/senna_doa.rst`), interface (`doc/interface.rst`), implementation plan (`doc/plan.rst`),
  integration notes (`doc/integration.rst`) and review table (`doc/design_review.rst`).
* Bit-accurate reference model with 37 unit tests; generated bench vectors held to their generator.
* RTL of every unit at full size, frozen; unit benches for the front, beam, refiner and register block.
* Top-level bench, ten runs, all passing; coverage and mutants in CI; the four-state reset check in Icarus
  (`make x-check`, in CI).
* Constraints for modes `func` and `shift`; the flow SDC bounds `scan_en` and the reset bypass by the shift budget.
* Flow to GDS as scripted stages, each redone only when its inputs' content changes: floorplan, scan, placement,
  clock tree with the SRAM branch, the split leaves near the revision registers and the clock buffers moved out of
  the store channels, global routing, detailed routing with antenna repair, repair on the routed database, fill,
  GDS.
* A whole sign-off run on a detail-routed database in both modes (P18, SIGNOFF FAIL, above).
* Global routing of the store column (Runs, records R6 to R8): Metal5 over the SRAMs counted by the router, SRAM pin
  rows on the routing tracks, the pair cells kept in their channels, buffers at the channel mouths for nets and
  clock wires that leave a channel, a 420 um FFT band, table A beside refine. Overflow 28 (24,592 in P10).
* The project's own checks, each seen to fail on a bad input: floorplan (including SRAM pins off the tracks),
  utilization, channels, notch, scan chains (`make flow-checks`), clock tree (`make clock-check`), scan flush
  (`make scan-flush`, `make scan-flush-bad`), four-state reset (`make x-check`).
* Hand-off view targets (`make handoff`): GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC.

Open:

* Global routing: 4 units of overflow at the east end of store channel 2 (P22), so detailed routing of the closure
  changes has not started; the shorts, slack, electrical and clock-slew misses of P18 stand in `signoff/pending`.
* Clock tree: register skew 0.772 ns at slow against 0.35 ns (P21); the designed tree of record R11 reads 0.393 ns
  and is committed but not yet referenced by `flow/closure.mk`.
* The flow-to-sign-off slack comparison (`make -f Makefile.flow final-timing`) waits for a routed database.
* ECOs: ECO 1 needs sizing and buffering of its patch cells (update path -1.79 ns on P19); ECO 2 is derived and
  placed but not routed; neither revision's sign-off has run. ECO 1 holds its selection in the existing
  `singular_q` register and so adds no flop, against the requirements' estimate of one. The quarter-bin Doppler
  clamp raises the model's worst residual Doppler error on the base accuracy targets from 0.022 to 0.23 bin.
* Hand-off views (`make handoff`) are built only from P19's database, which is not signed off; the ECO revision's
  views wait for its routed database. Release 1.0 waits for both revisions.
* The plan's cell figure (above).
* Mutant survivors that leave every port trace unchanged are listed with their reasoning in the run records (Runs,
  record R3).
* Figures in Runs for P6 to P8 rest on a global route whose channel adjustments underflowed (record R6).

## Layout of the repository

| path | content |
|---|---|
| `spec/` | functional specification |
| `doc/` | interface, implementation plan, integration notes, design review, layout pictures |
| `rtl/` | SystemVerilog, one module per file, `sd_pkg.sv` first |
| `model/` | reference model, its unit tests, and the vector generator |
| `tb/` | top-level bench |
| `tests/cases/` | test inputs that the project generates (bench vectors of both revisions) |
| `tests/units/` | unit benches; `tests/models/` holds cell models for them |
| `tests/xcheck/`, `tests/scan/` | the four-state reset check and the scan flush bench |
| `constraints/` | SDC by mode, and the flow's SDC |
| `flow/` | ORFS configuration and hooks, by stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and records; `runs/reports/` holds report excerpts of the last full pass |

## Tools and commands

The project needs the `signoff` command (installed sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy,
the ihp-sg13g2 kit in `$PDK_ROOT`, and the `z3` solver for the ECO patch derivation.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, flow through placement, own floorplan checks, `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS, the own checks, and the whole sign-off run (hours) |
| `make -f Makefile.flow finish` | synthesis to GDS with the repair on the routed database, each stage redone only when its inputs' content changed |
| `make clock-check`, `make scan-flush`, `make x-check` | the own clock tree, scan flush and four-state checks |
| `make handoff` | hand-off views from the routed database |
| `make vectors` | regenerate `tests/cases/bench` from the model |

`.ci/run` calls `make ci`. The build folder is `build/`.
