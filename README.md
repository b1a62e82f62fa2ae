# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![globally routed design](doc/images/global_route.png)

The picture shows run P17 after global routing (run table, Runs): store column in the north-west with its four
100 um channels, FFT banks under the closed north-east notch with table A under FFT bank 1, table B in the
south-east corner, standard cells in blue, and the global router's 28 units of remaining overflow in red, at
channel 0's mouth and table A's pin edge.

**State: not signed off.** RTL is frozen. The store column now routes: global routing ends with 28 units of
overflow (24,592 in the first full pass, P10), and run P17 is the first to go through detailed routing.
Its detailed route reached 8 violations after 58 iterations; post-route antenna repair (41, then 2, then 1
violation, 61 diodes) then reopens the routing each round, and the run was stopped in its fourth round, at 26
violations, before a routed database was written. No sign-off run has been made on a detail-routed database. Timing
on global-route parasitics fails by 1.21 ns (record R8).

## Targets and results

RTL of commit `39af4ea` (frozen). Flow and constraints of commit `57787db`, run P17 (8 threads); bench,
coverage and mutants from CI of the same RTL.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 256 cycles a detection | 222 cycles | bench `test=workload`, `bench_cycles_per_detection` |
| refiner iteration | 68 cycles | 65 cycles | bench, every run, `bench_max_newton_iter_cycles` |
| snapshot-buffer loop | 480 cycles | 430 cycles | bench, every run |
| descriptor wait | 256 cycles | 65 cycles | bench, every run |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | CI |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | CI |
| cells at synthesis | about 31,000 (`ROT_LANES` 1 or 2) | 66,807 with `ROT_LANES` = 1, buffers and ties aside (69,199 with ties) | P4 to P17 |
| utilization over the L | 45% at the start | 44.70% (scan-mapped cells plus macros over the L core) | P12, `scripts/check_utilization.py` |
| outline | L, notch 40% x 45% | frozen: die 2,390 x 2,390 um, notch x 1,434 to 2,390 um, y 1,314.5 to 2,390 um | synthesis of P4 |
| store channels | at least 26 um of rows (DR-5) | 75.6 to 79.4 um in 100 um channels | P12, `scripts/check_channels.py` |
| scan | 8 chains within 1%, flushed | 8 chains of 898 or 899 flops; all flush in simulation of P10's final netlist; not yet run on a detail-routed netlist | P17, `make scan-flush` |
| clock tree | leaves of 8, 6 near the revision registers, SRAM pins about 0.8 ns early | widest leaf 8, 6 near the revision registers; register insertion 3.05 ns, skew 0.62 ns at slow; SRAM lead 0.53 ns, outside the check's 0.6 to 1.0 ns (banks 2 and 3 stay on a late branch) | P17, `make clock-check` |
| core clock | 7.30 ns at slow, hold at fast | not yet timed by sign-off. Flow on global-route parasitics: setup -1.21 ns (TNS -167 ns), hold -0.43 ns at slow (gather's coefficient products; record R8) | P17 |
| routing | Metal1 to Metal5, no violation | global route overflow 28 (P17); detailed route 8 violations after 58 iterations, then 26 during antenna repair (P18, stopped); P17 ended on 11 Metal5 shorts at four SRAM pin edges | P17 |
| static drop | 3% per rail | not run by sign-off (needs extracted parasitics). Flow estimate at placement of P10: 0.56% (VSS), 0.38% (VDD) at the fast corner, uniform activity 0.2, 184 mW | P17, sign-off |
| DRC, LVS | clean | not yet run on a detail-routed GDS. On P10 (globally routed): DRC parts that ended found nothing; LVS opens on every signal net, the other 11 items pass | P17, sign-off |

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

No whole sign-off run has been made on a detail-routed database yet. The last whole run,
`signoff run signoff/senna_doa.toml --record` on run P10 (flow of `b46f43b`, globally routed database, no detailed
routing), was stopped by the end of its session while two parts of the DRC deck were still running, so it has no
verdict line. It could only have ended in SIGNOFF FAIL.

| result on P10 | checks |
|---|---|
| pass | lock, design, size, bench, coverage, mutants, gatesim (20 of 20 on the synthesized and the final netlist), equiv, rtl, crossings, placement, macros, grid |
| fail, fixed since | structure: the reserved result bits 7:3 and the unused descriptor bits were not listed; `[[allow]]` entries with the specification's reasons now make `--only structure` pass 7 of 7 |
| fail, needs detailed routing | routing (84,122 of 84,140 signal nets open), lvs (opens; the other 11 items pass) |
| cannot run before detailed routing | parasitics, slack, clocks, electrical, corners, sdc, constrained, exceptions, power, ir, antenna ("extraction found no routed net") |
| drc | front-end, back-end (metal), well and four further parts of the deck: no error; two parts of the extra rules still running after 60 minutes |
| not applicable | rebuilt (no committed view), frozen (base revision) |

The configuration now leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release run does
for a block of over 10,000 cells; the main rules still run. On the placed database of P17, `signoff run --early`
passes sdc, constrained and exceptions. Every open item stands in `signoff/pending` with its figure and reason.
Report excerpts: `runs/reports/`. The project's own checks: on the placed database of P12, which P13 to P18 share, `make flow-checks` passes (utilization 44.70%,
channels 75.6 to 79.4 um of rows, notch, 8 chains, every SRAM pin row on a track), `make clock-check` fails on the
SRAM lead (0.532 ns at slow against 0.6 to 1.0 ns), `make x-check` passes in CI. The scan flush was last run on P10's
final netlist (pass).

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
  the store channels, global routing, detailed routing, fill, GDS.
* Global routing of the store column (Runs, records R6 to R8): Metal5 over the SRAMs counted by the router, SRAM pin
  rows on the routing tracks, the pair cells kept in their channels, buffers at the channel mouths for nets and
  clock wires that leave a channel, a 420 um FFT band, table A beside refine. Overflow 28 (24,592 in P10).
* The project's own checks, each seen to fail on a bad input: floorplan (including SRAM pins off the tracks),
  utilization, channels, notch, scan chains (`make flow-checks`), clock tree (`make clock-check`), scan flush
  (`make scan-flush`, `make scan-flush-bad`), four-state reset (`make x-check`).
* Hand-off views (`make handoff`): GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC. Written only from a
  detail-routed database, so not yet built.

Open:

* Timing: on global-route parasitics setup reads -1.21 ns and hold -0.43 ns (P17). The gather's coefficient
  products fail because their launch clock reaches the coefficient registers about 1 ns after the products' own
  gated clock; repair on global-route parasitics cannot close that (-0.84 ns after 25 minutes in P16) and is left
  out until the clock tree is reworked (Runs, record R8).
* Detailed routing: P17 ended with 11 Metal5 shorts against the macro grid's first strap at four SRAM pin edges and
  could not place its post-route antenna diodes; P18 reached 8 violations, and its antenna repair rounds (41, 2 and 1 violations) stood at 26 when it was stopped
  for this commit; no routed database is written yet.
* The whole sign-off run on the routed base, in both modes, and everything it judges: extracted timing, drop, DRC,
  LVS, antennas. Then the hand-off views, and the scan flush and clock figures on the routed netlist.
* The SRAM lead of the clock tree (0.53 ns against about 0.8 ns): banks 2 and 3 stay on a late branch.
* The sign-off items listed in `signoff/pending`.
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
| `tb/` | top-level bench and its generated vectors |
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
and the ihp-sg13g2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, flow through placement, own floorplan checks, `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS, the own checks, and the whole sign-off run (hours) |
| `make -f Makefile.flow finish` | synthesis to GDS, each stage redone only when its inputs' content changed |
| `make clock-check`, `make scan-flush`, `make x-check` | the own clock tree, scan flush and four-state checks |
| `make handoff` | hand-off views from the routed database |
| `make vectors` | regenerate `tb/vectors` from the model |

`.ci/run` calls `make ci`. The build folder is `build/`.
