# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![routed design](doc/images/routed.png)

The picture shows run P23 after detailed routing and the repair stage (the flow's final routing view, halved):
store column in the north-west with its four channels, FFT banks under the closed north-east notch with table A
under FFT bank 1, table B in the south-east corner.

**State: not signed off.** The last whole sign-off run, `signoff run signoff/senna_doa.toml -j 8 --record` on run
P23 (flow of commit `44d44c2`, sign-off at commit `e63be4c`), ended in **SIGNOFF FAIL** with four misses, each in
`signoff/pending`: setup -0.115 ns at slow on one endpoint of 15,355 (the refiner's lane-0 multiplier), two
capacitance misses (330 fF and 312 fF against 300 fF), one clock pin at 153 ps against 150 ps at typical, and a
crossing (scan chain 7 ends on a `clk_csr` register of the register port's front end). Routing (0 violations), LVS,
DRC, antennas, hold, recovery, static drop, equivalence and the bench pass. The flow's own final timing read the
same -0.115 ns. The project's clock check fails on P23's stock tree (register skew 0.764 ns against 0.35 ns).
Runs, records R13 to R15, give the causes and fixes.

The committed flow has moved on from P23 (commit `54cad83` and later): the designed clock tree (skew 0.266 ns on
P24), setup repair after the tree with 0.3 ns to spare, the reset pin's budget without the mean clock arrival, the
dividers mapped ahead of generic synthesis (P25: global routing at -0.57 ns and TNS -14.1 ns against P23's -0.68 ns
and -47.9 ns, hold +0.004 ns against -0.64 ns), and chain ends kept out of the `clk_csr` front end. That flow has
been run only to global routing (P25), not routed or signed off. ECO 1 was placed on P23's routed database (369
cells, about 0.42% of the instances, update path -0.124 ns on placement estimates) but its incremental route kept
16 violations; ECO 2 was not finished. Neither ECO revision is signed off, so there is no release 1.0.

## Targets and results

RTL of commit `39af4ea` (frozen). Rows that name P23 are from its whole sign-off run (flow of `44d44c2`, sign-off at
`e63be4c`, 8 threads, `runs/reports/signoff_p23.txt`); rows that name P18 are from the earlier run (flow of `817f949`, 8 threads,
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
| global routing | no overflow | 0 | P23, P25 |
| scan | 8 chains within 1%, flushed | 8 chains of 898 or 899 flops; all flush in simulation of the routed netlist | P19, `make scan-flush` |
| clock tree | leaves of 8, 6 near the revision registers, SRAM pins 0.6 to 1.0 ns early, register skew 0.35 ns at slow, clock pins 150 ps at typical | stock tree of P23: skew 0.764 ns, SRAM lead 0.671 ns, 8 pins over 150 ps (fails); designed tree of P24: skew 0.266 ns, lead 0.744 ns, 1 pin at 215 ps (fails), not routed | P23 and P24, `make clock-check` |
| core clock | 7.30 ns at slow, hold at fast | setup -0.115 ns (1 of 15,355 endpoints), hold +0.019 ns, recovery met | P23 sign-off |
| port skew | sign-off bars | 0.25 ns (clk_core), 0.19 ns (clk_csr) at slow | P18 sign-off |
| routing | Metal1 to Metal5, no violation | 0 violations, 4.66 m of wire, antennas 0 | P23 sign-off |
| static drop | 3% per rail | 0.137% (VSS), 0.119% (VDD) on the workload's activity | P18 sign-off |
| power | reported | 57.9 mW at typical, workload run | P23 sign-off |
| DRC, LVS | clean | pass (LVS with the SRAMs as the kit's black boxes) | P23 sign-off |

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

`signoff run signoff/senna_doa.toml -j 8 --record` on P23 (sign-off at commit `e63be4c`, both modes, slow, typical
and fast) took 24 minutes and ended in SIGNOFF FAIL. `runs/reports/signoff_p23.txt` holds its result lines,
`runs/reports/closure_p23.txt` the flow's excerpts (global routing, detailed routing, repair, worst path, clock
check), and Runs, record R15, the causes.

| result on P23 | checks |
|---|---|
| pass | lock, design, size, bench, structure, coverage, equiv, placement, parasitics, corners, antenna, grid, gatesim, constrained, exceptions, sdc, power, macros, mutants, ir, rtl, drc and the rest |
| pass but for a stale pending row (removed since) | routing, lvs |
| open | slack (-0.115 ns, 1 endpoint), electrical (2 capacitance), clocks (1 pin at 153 ps) |
| fail | crossings (scan chain 7 ends on a `clk_csr` register) |
| not applicable | frozen, rebuilt, levels, faults |

Every open item and the crossing stand in `signoff/pending` with their figures. The project's own checks:
`make flow-checks` passes on P23's and P25's placed databases (drop 0.59% at placement); `make clock-check` fails on
P23 (above); `make x-check` passes in CI; `make scan-flush` was not run on P23. The flow's final timing with
sign-off's extraction conventions (`make -f Makefile.flow final-timing`) read -0.115 ns, within 1 ps of sign-off.

The repair stage on the routed database (`make -f Makefile.flow route-repair`, between `route` and `finish`)
extracts parasitics in a session of its own, repairs slew, capacitance, fanout, setup and hold on them, and
reroutes every touched net. On P23 it added 40 buffers and 10 hold buffers and rerouted 96 nets to 0 violations.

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
* A whole sign-off run on a detail-routed database in both modes (P23, SIGNOFF FAIL with four misses, above).
* Global routing of the store column (Runs, records R6 to R8): Metal5 over the SRAMs counted by the router, SRAM pin
  rows on the routing tracks, the pair cells kept in their channels, buffers at the channel mouths for nets and
  clock wires that leave a channel, a 420 um FFT band, table A beside refine. Overflow 28 (24,592 in P10).
* The project's own checks, each seen to fail on a bad input: floorplan (including SRAM pins off the tracks),
  utilization, channels, notch, scan chains (`make flow-checks`), clock tree (`make clock-check`), scan flush
  (`make scan-flush`, `make scan-flush-bad`), four-state reset (`make x-check`).
* Hand-off view targets (`make handoff`): GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC.

Open:

* Sign-off of the base: P23's four misses in `signoff/pending` (setup -0.115 ns on the lane-0 multiplier, two
  capacitance misses, one clock pin at 153 ps, scan chain 7 ending in the `clk_csr` front end). The committed flow
  after P23 (designed tree, divider synthesis, chain ends) has reached only global routing (P25) and must be routed
  and signed off; the multiplier's final adder is probably rippled by generic synthesis as the dividers were.
* Clock tree: the project's clock check fails on P23 (skew 0.764 ns) and on P24's designed tree (one clock-gate pin
  at 215 ps at typical).
* Scan flush: not run on P23's routed netlist (record R15).
* ECOs: ECO 1 on P23 routes with 16 violations left and reads -0.124 ns on the update path; ECO 2 not finished;
  neither revision's disturbance count, sign-off or scan flush has run on P23. The quarter-bin Doppler clamp raises
  the model's worst residual Doppler error on the base accuracy targets from 0.022 to 0.23 bin.
* Hand-off views (`make handoff`) are built only from P19's database; release 1.0 waits for both revisions.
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
