# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![routed design](doc/images/routed.png)

The picture shows run P28 after detailed routing, the route repair and the route ECO stage (the flow's final
routing view, halved): store column in the north-west with its four channels, FFT banks under the closed
north-east notch with table A under FFT bank 1, table B in the south-east corner.

**State: the base is signed off; the ECO revision is not.** `signoff run signoff/senna_doa.toml -j 10 --record` on
run P28 ended in **SIGNOFF PASS** (29 checks passed, `signoff/pending` empty; `runs/reports/signoff_p28.txt`). P28
is P27's database taken again from its route repair with a route ECO stage that moves a repeater to its weak
driver and sizes up or buffers drivers over their slew or capacitance limit: setup +0.061 ns at slow, hold
+0.031 ns at fast, every check of both modes at slow, typical and fast met. The project's own checks pass on P28:
clock tree at every corner (register skew 0.296 ns at slow), scan flush of all 8 chains, floorplan and four-state
reset checks. Runs, record R18, gives the figures and the runs behind them.

The ECO revision is not built or signed off, so there is no release 1.0. ECO 1 is rebuilt on P28 with a smaller
patch (118 cells in place of 207, the estimate adders no longer patched), but its update path still misses setup
at slow: -0.000 ns on the flow's final extraction (a miss below 1 ps) and -0.33 ns on the route ECO's extraction
with sign-off's conventions before its last buffer. ECO 2 has not run on P28. Both ECOs routed clean
and passed the disturbance check on P26 as a trial base (ECO 1: 384 instances, 0.441%; ECO 2: 58, 0.066%).

## Targets and results

RTL of commit `39af4ea` (frozen). Rows that name P28 are from its whole sign-off run (flow of `4c23029` on P27's
database from the route repair on, 8 threads, sign-off at `d8c8bcc`, `runs/reports/signoff_p28.txt`); rows that
name P27 from the run before it (flow and sign-off at `5785cf6`, `runs/reports/signoff_p27.txt`); rows that name P26 from the run before it
(flow and sign-off at `cb995a2`, `runs/reports/signoff_p26.txt`); rows that name P23 from the run before it (flow of
`44d44c2`, sign-off at `e63be4c`, `runs/reports/signoff_p23.txt`); rows that name P18 are from the earlier run (flow of `817f949`, 8 threads,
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
| global routing | no overflow | 0 | P23, P25, P26, P27 (P28 is P27's global route) |
| scan | 8 chains within 1%, flushed | 8 chains of 899 or 900 flops (0.11% apart); all flush in simulation of the routed netlist | P28, `make scan-flush` |
| clock tree | leaves of 8, 6 near the revision registers, SRAM pins 0.6 to 1.0 ns early, register skew 0.35 ns at slow, clock pins 150 ps at typical | designed tree of P27, routed in P28: skew 0.296 ns at slow (0.273 typical, 0.289 fast), port registers within 0.140 ns of the mean, SRAM lead 0.781 ns, leaves of 7 at most and 6 near the revision registers, every clock net within 8 loads; sign-off's clock checks pass | P28, `make clock-check` and sign-off |
| core clock | 7.30 ns at slow, hold at fast | setup +0.061 ns at slow (`u_gather/s_q[2]` to `u_gather/qs_q[29]`), hold +0.031 ns at fast; shift-mode timing and recovery met | P28 sign-off |
| port skew | sign-off bars | 0.25 ns (clk_core), 0.19 ns (clk_csr) at slow | P18 sign-off |
| routing | Metal1 to Metal5, no violation | 0 violations, 4.60 m of wire, antennas 0 | P28 sign-off |
| static drop | 3% per rail | 0.12% (VSS), 0.08% (VDD) on the workload's activity | P28 sign-off |
| power | reported | 53.0 mW at typical, workload run | P28 sign-off |
| DRC, LVS | clean | pass (LVS with the SRAMs as the kit's black boxes) | P28 sign-off |
| slew, capacitance, fanout | sign-off bars | pass | P28 sign-off |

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

`signoff run signoff/senna_doa.toml -j 10 --record` on P28 (both modes, slow, typical and fast) ended in SIGNOFF
PASS. `runs/reports/signoff_p28.txt` holds its result lines, and Runs, record R18, the runs behind it.

| result on P28 | checks |
|---|---|
| pass | lock, design, size, bench, coverage, structure, crossings, equiv, placement, parasitics, electrical, slack, corners, gatesim, grid, antenna, power, mutants, clocks, constrained, exceptions, sdc, macros, ir, routing, rtl, lvs, drc, goals |
| not applicable | frozen, rebuilt, levels, faults, record |

`signoff/pending` is empty. The project's own checks on P28: `make clock-check` on the routed database passes at
slow, typical and fast; `make scan-flush` passes; `make flow-checks` and `make x-check` pass in CI. The flow's final
timing with sign-off's extraction conventions (`make -f Makefile.flow final-timing`) read +0.061 ns at slow and
+0.031 ns hold at fast, as sign-off does.

Two stages work on the routed database, between `route` and `finish`. The route repair
(`make -f Makefile.flow route-repair`) extracts parasitics in a session of its own, sizes up drivers over their
capacitance limit on those wires, repairs slew, capacitance, fanout, setup and hold, and reroutes every touched net
(P27 and P28: 120 cells, 243 nets). The route ECO (`make -f Makefile.flow route-eco`) then runs two passes on
fresh extractions. On each path within 0.05 ns of failing, a buffer far from a weaker driver moves beside it, a
driver without a stronger cell whose only load is far away gets a buffer, and other drivers take stronger cells
where the total negative slack falls. Drivers over their slew or capacitance limit are sized up or buffered. Only
the changed cells' nets are rerouted. On P28 it moved one repeater on the gather derotator's path (-0.06 ns to
+0.06 ns), buffered the slew miss of P27 and sized up one register for its load.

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
  the store channels, far-fed leaves moved to nearer parents, global routing, detailed routing with antenna
  repair, repair and sizing on the routed database, fill, GDS.
* Sign-off of the base: SIGNOFF PASS on P28 with an empty pending list (above). Earlier whole runs on
  detail-routed databases in both modes (P23, P26, P27) ended in SIGNOFF FAIL; Runs gives their misses.
* Global routing of the store column (Runs, records R6 to R8): Metal5 over the SRAMs counted by the router, SRAM pin
  rows on the routing tracks, the pair cells kept in their channels, buffers at the channel mouths for nets and
  clock wires that leave a channel, a 420 um FFT band, table A beside refine. Overflow 28 (24,592 in P10).
* The project's own checks, each seen to fail on a bad input: floorplan (including SRAM pins off the tracks),
  utilization, channels, notch, scan chains (`make flow-checks`), clock tree (`make clock-check`), scan flush
  (`make scan-flush`, `make scan-flush-bad`), four-state reset (`make x-check`).
* Hand-off views of the base: `make handoff HANDOFF_REVISIONS=base` built every view of P28's database (GDS,
  abstract LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC for `func` and `shift`). The
  stand-alone SDC read back clean and gave the writing session's slack (+0.0605 ns setup, +0.0668 ns hold at
  slow), and each damaged copy failed that check. That run used the database of the second sign-off run; the
  finish was redone afterwards with the same decisions (Runs, record R18), and the views have not been rebuilt.

Open:

* ECO 1 (step limit) on P28: the patch now clamps each candidate step on its own and picks between them with the
  singular register just ahead of the estimate adders, and the patch derivation keeps the base's adder cells
  where they compute the revised function (review row C-24): 118 patch cells and a copy of the singular register,
  in place of 207 cells. With buffers on its long wires the update path reads -0.000 ns at slow on the flow's final extraction
  (from `u_newton/singular_q_eco1_copy` to `u_newton/u_estimate/d[15]`; 2.663 ns on the base) and -0.33 ns on the
  route ECO's extraction with sign-off's conventions before its second pass added one more buffer. The gradient
  register `u_newton/u_combine/gb` lies about 800 um from the Doppler estimate adder. Three attempts
  are in Runs (records R16 to R18): the first patch (-0.79 ns in a sign-off run on P26), sizing of ECO 1's own
  cells (-0.66 ns), and the smaller patch with buffers on its long wires (the figures above). No sign-off
  run has measured it.
* The equivalence comparison of ECO 1's final netlist with its synthesized netlist (as `make eco-prove` runs it)
  finds no point that differs but leaves 8 points of the butterfly's product register unproved (base logic that
  ECO 1 does not touch), so it does not pass (Runs, record R18).
* ECO 2 (convergence flag), the ECO revision's sign-off (`signoff/senna_doa_eco.toml`), `make eco-prove`, its
  disturbance check and scan flush on P28, and its hand-off views have not run on P28. Release 1.0 waits for the
  ECO revision. The quarter-bin Doppler clamp raises the model's worst residual Doppler error on the base accuracy
  targets from 0.022 to 0.23 bin.
* `make signoff` from a clean checkout has not run since P28; it would run the route ECO stage once more, since
  its script changed after P28's finish (Runs, record R18).
* Mapping the gather derotator ahead of generic synthesis gained 0.48 ns unloaded in a trial, but its equivalence
  proof stayed undecided, so it is not in the flow (record R16). P28 closes that path without it.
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
