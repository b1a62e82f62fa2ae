# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![routed design](doc/images/routed.png)

The picture shows run P26 after detailed routing and the repair stage (the flow's final routing view, halved):
store column in the north-west with its four channels, FFT banks under the closed north-east notch with table A
under FFT bank 1, table B in the south-east corner.

**State: not signed off.** The last whole sign-off run, `signoff run signoff/senna_doa.toml -j 8 --record` on run
P26 (flow and sign-off at commit `cb995a2`, whose tree the merge `23a1d3e` keeps), ended in **SIGNOFF FAIL** with
two open checks, each in `signoff/pending`: slack (setup -0.296 ns at slow on 10 of 15,354 endpoints, from
`u_gather/read` to the store banks' addresses, and shift-mode hold -0.42 ns on the register port's `csr_` inputs)
and clocks (3 clock pins at 151.9 ps against 150 ps at typical). Crossings and capacitance, which failed on P23,
now pass, as do routing (0 violations), LVS, antennas, static drop, equivalence, functional hold, recovery, the
bench and mutants. The flow's own final timing read the same -0.296 ns. The project's clock check on P26's tree
fails on register skew (0.369 ns at slow against 0.35 ns); the scan flush passes on P26's routed netlist. Runs,
record R16, gives the causes.

Both ECO stages route clean on a trial base (P23: ECO 1 with 369 cells, then ECO 2 with 46 cells and its two
registers, 0 violations each), but neither ECO revision has been built on P26 or signed off, so there is no
release 1.0.

## Targets and results

RTL of commit `39af4ea` (frozen). Rows that name P26 are from its whole sign-off run (flow and sign-off at
`cb995a2`, 8 threads, `runs/reports/signoff_p26.txt`); rows that name P23 from the run before it (flow of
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
| global routing | no overflow | 0 | P23, P25, P26 |
| scan | 8 chains within 1%, flushed | 8 chains of 899 or 900 flops (0.11% apart); all flush in simulation of the routed netlist | P26, `make scan-flush` |
| clock tree | leaves of 8, 6 near the revision registers, SRAM pins 0.6 to 1.0 ns early, register skew 0.35 ns at slow, clock pins 150 ps at typical | designed tree of P26: skew 0.369 ns at slow (fails), SRAM lead 0.791 ns, leaves of 7 at most and 6 near the revision registers, clock slew at most 146 ps on the flow's estimates; sign-off reads 151.9 ps on 3 pins at typical (fails) | P26, `make clock-check` and sign-off |
| core clock | 7.30 ns at slow, hold at fast | setup -0.296 ns (10 of 15,354 endpoints); functional hold and recovery met; shift-mode hold -0.423 ns at slow, -0.228 ns at fast on `csr_` inputs | P26 sign-off |
| port skew | sign-off bars | 0.25 ns (clk_core), 0.19 ns (clk_csr) at slow | P18 sign-off |
| routing | Metal1 to Metal5, no violation | 0 violations, 4.60 m of wire, antennas 0 | P26 sign-off |
| static drop | 3% per rail | 0.12% (VSS), 0.08% (VDD) on the workload's activity | P26 sign-off |
| power | reported | 53.0 mW at typical, workload run | P26 sign-off |
| DRC, LVS | clean | pass (LVS with the SRAMs as the kit's black boxes) | P26 sign-off |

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

`signoff run signoff/senna_doa.toml -j 8 --record` on P26 (sign-off at commit `cb995a2`, both modes, slow,
typical and fast) took 26 minutes and ended in SIGNOFF FAIL. `runs/reports/signoff_p26.txt` holds its result
lines, and Runs, record R16, the causes.

| result on P26 | checks |
|---|---|
| pass | lock, design, size, bench, structure, coverage, equiv, placement, parasitics, corners, antenna, grid, gatesim, constrained, exceptions, sdc, power, macros, ir, routing, mutants, rtl, lvs, drc |
| open | slack (setup -0.296 ns on 10 endpoints; shift-mode hold on `csr_` inputs), clocks (3 pins at 151.9 ps) |
| pass but for a pending row of P23 that P26 no longer needs (removed since) | crossings, electrical |
| not applicable | frozen, rebuilt, levels, faults |

Every open item stands in `signoff/pending` with its figure. The project's own checks on P26: `make clock-check` on
the routed database fails on register skew (0.369 ns at slow); `make scan-flush` passes; `make flow-checks` and
`make x-check` pass in CI. The flow's final timing with sign-off's extraction conventions
(`make -f Makefile.flow final-timing`) read -0.296 ns at slow and +0.017 ns hold at fast, equal to sign-off's setup
figure.

The repair stage on the routed database (`make -f Makefile.flow route-repair`, between `route` and `finish`)
extracts parasitics in a session of its own, sizes up drivers over their capacitance limit on those wires, repairs
slew, capacitance, fanout, setup and hold, and reroutes every touched net. On P26 it sized up 4 registers, added or
resized 129 cells and rerouted 258 nets to 0 violations.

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
* Whole sign-off runs on detail-routed databases in both modes (P23 with four misses, P26 with two open checks,
  both SIGNOFF FAIL, above).
* Global routing of the store column (Runs, records R6 to R8): Metal5 over the SRAMs counted by the router, SRAM pin
  rows on the routing tracks, the pair cells kept in their channels, buffers at the channel mouths for nets and
  clock wires that leave a channel, a 420 um FFT band, table A beside refine. Overflow 28 (24,592 in P10).
* The project's own checks, each seen to fail on a bad input: floorplan (including SRAM pins off the tracks),
  utilization, channels, notch, scan chains (`make flow-checks`), clock tree (`make clock-check`), scan flush
  (`make scan-flush`, `make scan-flush-bad`), four-state reset (`make x-check`).
* Hand-off view targets (`make handoff`): GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC.

Open:

* Sign-off of the base: P26's misses in `signoff/pending`. Setup -0.296 ns on the path from `u_gather/read` to the
  store banks' addresses, which the route repair's reroute left after its own estimate read 0.00 ns (review row
  C-18). Shift-mode hold on the `csr_` inputs, which the flow SDC does not time on `clk_core` (C-17). Three clock
  pins at 151.9 ps at typical on extracted wires.
* Clock tree: the project's clock check fails on P26's register skew, 0.369 ns at slow against 0.35 ns.
* ECOs: both ECO stages route clean on P23 as a trial base. On P26, ECO 1 (368 cells after sizing, update path
  -0.256 ns on placement estimates) routed to 0 violations, but its register copy joins a revision-register leaf
  as its seventh sink, one over the bar; ECO 2 has not run on P26, and no disturbance count, ECO sign-off or ECO
  scan flush has run on P26. The quarter-bin Doppler clamp raises the model's worst residual Doppler error on the base accuracy
  targets from 0.022 to 0.23 bin.
* Hand-off views: `make handoff HANDOFF_REVISIONS=base` built every view of P26's base database (GDS, LEF, Liberty
  at slow, typical and fast, netlist, SPEF per corner, SDC for `func` and `shift`), with its stand-alone SDC check
  passing and its damaged copies failing; the ECO revision's views wait for that revision. Release 1.0 waits for
  both revisions.
* Mapping the gather derotator ahead of generic synthesis gained 0.48 ns unloaded in a trial, but its equivalence
  proof stayed undecided, so it is not in the flow (record R16).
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
