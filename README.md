# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![routed design](doc/images/routed.png)

The picture shows the base of run P36 (release 1.0.3) after detailed routing, the route repair and the route ECO
stage (the flow's final routing view, halved): store column in the north-west with its four channels, FFT banks
under the closed north-east notch with table A under FFT bank 1, table B in the south-east corner.

**State: release 1.0.3, at commit `b50246a`, signed off.** One `make signoff` of that commit (release run P36)
gives SIGNOFF PASS for both revisions at the same locked limits, `record` compared, and every project check
passes on both. `signoff/pending` is empty.

Release 1.0.3 is release 1.0.1's design (`e7f02a8`) with two mends:

* Ingest: a misframed detection whose last beat was taken in the core cycle in which a clear acts was neither
  counted in `DISCARDS` nor flagged in `STATUS` bit 0. The framing register now keeps that beat's error through the
  clear. The bench's clear run sweeps such a beat across a clearing `CONTROL` write (36 trials). It fails on the RTL
  before the mend and passes after it, on both revisions.
* Constraints: sign-off's shift mode held `scan_en` at 1 by case analysis, and functional mode holds it at 0, so
  no mode timed its tree. Shift mode now times `scan_en` as data against the 10.0 ns port budget of the 40.0 ns
  clock, for setup and hold, to every scan select pin and clock gate test enable. The delivered shift SDC is written
  from it.

Both change the layout, so the base was rebuilt from RTL and both ECOs were derived on it again. No ECO or
metal-change script was written for the mends on an earlier layout. Three flow changes close the rebuilt base.
Gather's derotator registers each product as two halves (`40cd5e4`, review row C-31). The
route ECO sizes up drivers within 1% of a slew or capacitance limit and buffers a clock gate whose output slew
exceeds 0.4 ns (`828a5d4`, rows C-33 and C-34). The clock tree stage moves a clock buffer that lies inside the store
column while all its loads lie outside it to those loads (`df2739b`, row C-34), which keeps the ingest write-data
branch under the column. Release 1.0.2 (`2aee9ac`, run P35) lacked the last change. Its clock check failed on the
register skew on placement estimates (0.402 ns at slow against the plan's 0.35 ns), so it was not declared.

P35 built the base from an empty build folder. P36 continued in a copy of that folder from the clock tree stage
on, with synthesis, floorplan and placement kept by their stamps, and built both ECOs on its base (Runs, records
R25 and R26):

* Base: **SIGNOFF PASS** (30 checks): setup +0.128 ns at slow, hold +0.016 ns at fast, `scan_en` +17.34 ns in
  shift mode, port skew 0.209 ns, 68.26 mW, static drop 0.135%.
* ECO revision: **SIGNOFF PASS** (31 checks, `frozen` among them): setup +0.113 ns, hold +0.013 ns, 68.21 mW.
  ECO 1 changes 211 instances (0.242%) and ECO 2 38 (0.043%), both final netlists are proved equal to their
  revised RTL, the supply grid is unchanged shape by shape, and the revision's 8 chains flush.
* Clock check on both revisions: register skew 0.339 ns at slow on placement estimates, port registers within
  0.233 ns of the mean on extraction, SRAM clock pins 0.79 ns ahead.
* Hand-off views of both revisions (`make handoff` from P36's databases), each stand-alone SDC reading back with
  the writing session's slack.

`runs/reports/signoff_p36_release.txt` holds the parts and result lines of that `make signoff`, and
`runs/reports/signoff_p36.txt` and `runs/reports/signoff_p36_eco.txt` those of the `--record` runs before it.

Release 1.0.3 is built by `git checkout b50246a`, then `make signoff` from an empty `build/` (with `signoff` and the
tools of "Tools and commands" installed). P36's base stages were kept by stamps whose inputs equal those of
`b50246a`, and its ECO stages ran at `b76b5c3`, whose files differ from `b50246a` only in the recorded figures
and the pending list. Release 1.0 (`6b7f164`, run P31, record R20) also passed sign-off on both revisions from one
`make signoff` with every project check passing. Releases 1.0.1 (`e7f02a8`) and 1.0.2 (`2aee9ac`) are not
declared, and 1.0.3 supersedes both. The power measures of release 1.1 are deferred; they are kept at commit
`2832b13` and are not in the head's RTL or flow.

## Targets and results

Release 1.0.3, run P36: RTL and flow of `b50246a`, both sign-off runs and the project's checks of the same
`make signoff` (`runs/reports/signoff_p36_release.txt`). Bench, coverage and mutants are those of the same sign-off
runs.

| target | requirement | base | ECO revision | run |
|---|---|---|---|---|
| throughput | 256 cycles a detection | 222 cycles | 222 cycles | sign-off bench, `test=workload` |
| refiner iteration | 68 cycles | 65 cycles | 65 cycles | sign-off bench, every run |
| snapshot-buffer loop | 480 cycles | 430 cycles | 430 cycles | sign-off bench, every run |
| descriptor wait | 256 cycles | 65 cycles | 65 cycles | sign-off bench, every run |
| coverage | 90% of lines and branches | 100% of lines, 99.57% of branches | 100% of lines, 99.58% of branches | sign-off |
| mutants | sign-off bars | 93.3% (28 of 30, 20 and 26 set aside), control 80% (16 of 20, 109 set aside); survivors 9, 11, 91, 92, 97 and 106, those of record R3 | the same | sign-off |
| cells at synthesis | about 31,000 (`ROT_LANES` 1 or 2) | 69,823 logic cells with `ROT_LANES` = 1 (71,897 with ties and buffers) | 72,065 with ties and buffers | sign-off `size` |
| utilization over the L | 45% at the start | 44.94% (scan-mapped cells plus macros over the L core) | base's placement | `make flow-checks` |
| outline | L, notch 40% x 45% | frozen: die 2,390 x 2,390 um, notch x 1,434 to 2,390 um, y 1,314.5 to 2,390 um | unchanged (frozen check) | synthesis of P4; sign-off |
| store channels | at least 26 um of rows (DR-5) | 86.94 um in 110 um channels | unchanged | `make flow-checks` |
| global routing | no overflow | 0 | incremental route of the patch nets | P36 global route |
| scan | 8 chains within 1%, flushed | 8 chains of 907 or 908 flops (0.11% apart); all flush in simulation of the routed netlist | 8 chains of 907 or 908 with both new flops; all flush | `make scan-flush` |
| clock tree | leaves of 8, 6 near the revision registers, SRAM pins 0.6 to 1.0 ns early, register skew 0.35 ns at slow on placement estimates, clock pins 150 ps at typical | register skew 0.339 ns at slow on placement estimates, 0.491 ns extracted (0.301 typical, 0.212 fast); port registers within 0.231 ns of the mean; SRAM lead 0.793 ns; leaves of 7 at most and 6 near the revision registers; clock pins 128 ps at typical | frozen; skew 0.339 ns on estimates, 0.491 ns extracted; port registers within 0.233 ns; SRAM lead 0.794 ns | `make clock-check` and sign-off `clocks` |
| core clock | 7.30 ns at slow, hold at fast | setup +0.128 ns at slow (`u_ingest/pending_q` to the `A_MEN` pin of store bank 1), hold +0.016 ns at fast (shift mode); `scan_en` +17.34 ns in shift | setup +0.113 ns at slow (`u_newton/step_d_q[9]` to `u_newton/u_estimate/d[15]`), hold +0.013 ns at fast (shift mode); update path +0.113 ns with its two-cycle paths (-0.821 ns on one cycle) | sign-off |
| ECO disturbance | 1% of instances each | - | ECO 1: 211 of 87,336 (0.242%); ECO 2: 38 of 87,547 (0.043%) | `make eco-disturbance` |
| port skew | sign-off bars | 0.209 ns (`clk_core`, limit 0.5 ns), 0.371 ns (`clk_csr`, limit 0.6 ns) at slow | 0.210 ns, 0.372 ns | sign-off `clocks` |
| routing | Metal1 to Metal5, no violation | 0 violations, 4.75 m of wire, antennas 0 | 0 violations, 4.80 m of wire, antennas 0 | sign-off |
| static drop | 3% per rail at full load | 0.135% (VSS, 1.62 mV), 0.086% (VDD, 1.04 mV) over the workload's loaded span | the same | sign-off `ir` |
| power | reported | 68.26 mW at typical over the workload's loaded span: clock tree 18.52, registers 16.74, combinational 18.60, SRAM 14.40 (leakage 0.02 of the total) | 68.21 mW: clock tree 18.52, registers 16.73, combinational 18.57, SRAM 14.39 (leakage 0.02) | sign-off `power` |
| DRC, LVS | clean | pass (LVS with the SRAMs as the kit's black boxes) | pass | sign-off |
| slew, capacitance, fanout | sign-off bars | pass (worst capacitance 292.7 fF of 300 fF) | pass | sign-off |

The command set mutant 109 aside in both sign-off runs of the release run. It survived in both `--record` runs
of P36 and in every earlier run of the same RTL but P35's base release run (record R3 gives its reason).

`ROT_LANES` is 1. A second lane adds about 21,000 cells to the refiner and is not needed for throughput. The cell
count is 2.3 times the plan's 31,000. Most of it is arithmetic that the specification fixes: the refiner's 22-bit
block-scaled sums and 46-bit gradient and Hessian products, which the review case R2-1 made necessary for residual
Doppler resolution, the beam unit's four 17x16 multipliers, and the snapshot buffer's two 64:1 read multiplexers.
The locked size limit (1.5 times 62,000 cells) is met; the plan's figure is not.

## RTL freeze and outline

RTL is frozen at commit `39af4ea`. From there on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Release 1.0 adds the core domain's release registers (`3059edd`), and the head adds the
ingest mend (`3cf6cf6`) and the derotator's product halves (`40cd5e4`). The outline that 45% utilization gave at freeze is fixed in `Makefile.flow`
(`OUTLINE_FIXED_SIDE`):

| item | value |
|---|---|
| bounding box | 2,390.00 x 2,390.00 um |
| notch | x 1,434.0 to 2,390.0 um, y 1,314.5 to 2,390.0 um (40% by 45%) |
| core | 10.08 um inside the die edge; 4,608,340 um2 over the L |
| die area | 4,683,922 um2 over the L (5,712,100 um2 bounding box) |
| measured by | synthesis of run P4: 1,020,801 um2 of scan-mapped cells plus 1,036,955 um2 of macros, 44.65% |

## Sign-off

| result | base, P36 (release run) | ECO revision, P36 (release run) |
|---|---|---|
| configuration | `signoff/senna_doa.toml` | `signoff/senna_doa_eco.toml`, same limits file, `[frozen]` on the base's routed database |
| verdict | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| pass | lock, design, size, bench, coverage, structure, crossings, equiv, placement, parasitics, electrical, slack, corners, gatesim, grid, antenna, power, mutants, clocks, constrained, exceptions, sdc, macros, ir, routing, rtl, lvs, drc, goals, record | the same, and frozen |
| not applicable | frozen, rebuilt, levels, faults | rebuilt, levels, faults |
| earlier passes | `--record` run at `b76b5c3` (29 checks) | `--record` run at `b76b5c3` (30 checks) |

`runs/reports/signoff_p36_release.txt` holds the parts and result lines of the release run, and
`runs/reports/signoff_p36.txt` and `runs/reports/signoff_p36_eco.txt` those of the `--record` runs; Runs, record
R26, gives the runs behind them. In the release run every project check passed: `make flow-checks`,
`make x-check`, `make clock-check` and `make scan-flush` on the base, and `make eco-disturbance`, `make eco-prove`,
`make eco-supply-grid`, `make clock-check` and `make scan-flush` on the ECO revision.

Two stages work on the routed database, between `route` and `finish`. The route repair
(`make -f Makefile.flow route-repair`) extracts parasitics in a session of its own, sizes up drivers over their
capacitance limit on those wires, repairs slew, capacitance, fanout, setup and hold, and reroutes every touched net
(P27 and P28: 120 cells, 243 nets). The route ECO (`make -f Makefile.flow route-eco`) then runs two passes on
fresh extractions. On each path within 0.05 ns of failing, a buffer far from a weaker driver moves beside it, a
driver without a stronger cell whose only load is far away gets a buffer, and other drivers take stronger cells
where the total negative slack falls. Drivers over their slew or capacitance limit are sized up or buffered. Only
the changed cells' nets are rerouted. It also sizes up the driver of the worst pin within 1% of its slew or
capacitance limit until none is left, and puts an `sg13g2_buf_8` beside a clock gate whose output slew exceeds
0.4 ns. On P36 the route repair added 48 cells (-0.15 ns to +0.13 ns), and the route ECO found nothing to change
(+0.07 ns on its extraction, no driver within 1% of a limit, no clock gate over 0.4 ns).

The ECO revision is built on the base's routed database by `make eco-route`. Each patch is derived by comparing the
revision's synthesized netlist with the start netlist (`eco/derive_patch.py`: simulation signatures, then z3 proofs
of each candidate and of every compared point, the points beyond a changed module cut compared with the cut's
revised value), and a scripted stage on the routed database places, sizes and routes only the patch, with every
other cell and net held (`eco/eco_stage.tcl`, `eco/eco_size.tcl`), followed by two route ECO passes limited to the
patch's cells. On P36, ECO 1 adds 118 patch cells and no register; ECO 2 adds 26 patch cells and the two flops of
the flag, on existing clock leaves and scan chains.

## What is closed and what is open

Closed:

* Specification (`spec/senna_doa.rst`), interface (`doc/interface.rst`), implementation plan (`doc/plan.rst`),
  integration notes (`doc/integration.rst`) and review table (`doc/design_review.rst`).
* Bit-accurate reference model with 37 unit tests and the ECO option; generated bench vectors of both revisions held
  to their generator.
* RTL of every unit at full size, frozen; unit benches for the front, beam, refiner and register block.
* Top-level bench, ten runs on the base and twelve on the ECO revision, all passing; coverage and mutants in CI and
  in both sign-off runs; the four-state reset check in Icarus (`make x-check`, in CI).
* Constraints for modes `func` and `shift`. Shift mode times `scan_en` for setup and hold, and the flow SDC bounds
  `scan_en` and the reset bypass by the shift budget.
* Flow to GDS as scripted stages, each redone only when its inputs' content changes: floorplan, scan, placement,
  clock tree with the SRAM branch, the split leaves near the revision registers and the clock buffers moved out of
  the store channels, far-fed leaves moved to nearer parents, global routing, detailed routing with antenna
  repair, repair and sizing on the routed database, fill, GDS. P29 rebuilt P28 from a clean checkout to the same
  final netlist.
* Sign-off of the base and of the ECO revision of the head, both SIGNOFF PASS with `record` compared and every
  project check passing, from one `make signoff` of `b50246a` (P36, release 1.0.3). Release 1.0 passed the same
  way from `6b7f164` (P31). Earlier whole runs (P23, P26, P27 on the base, E1 and E2 on the revision, the first
  sign-off of P35 and of P36) ended in SIGNOFF FAIL, and the release run of P35 failed the clock check; Runs gives
  their misses.
* Both ECOs as patches in `eco/` applied to a copy of the RTL and bench, and as scripted stages on the routed base;
  their disturbance count (`make eco-disturbance`, seen to fail on a copy with 2% of its instances moved), their
  final-netlist proofs (`make eco-prove`, P36: 791 and 896 compared points proved, none changed), the supply grid
  held shape by shape (`make eco-supply-grid`), the frozen check and sign-off's equivalence of the revision, and
  the scan flush of its netlist.
* The project's own checks, each seen to fail on a bad input: floorplan (including SRAM pins off the tracks),
  utilization, channels, notch, scan chains (`make flow-checks`), clock tree (`make clock-check`), scan flush
  (`make scan-flush`, `make scan-flush-bad`), four-state reset (`make x-check`), ECO disturbance, and the assertion
  behind the ECO revision's two-cycle paths (every bench run failed on it with the azimuth step loaded a cycle
  later).
* Hand-off views of both revisions (`make handoff`): GDS, abstract LEF, Liberty at slow, typical and fast, netlist,
  SPEF per corner, and SDC for `func` and `shift`, from P36's databases. Each stand-alone SDC read back clean and
  gave the writing session's slack (base +0.1280 ns, revision +0.1130 ns setup at slow in `func`), and each
  damaged copy failed that check.

Open:

* Releases 1.0.1 and 1.0.2: not declared (above). For 1.0.1, E4 built both ECOs on P32's base, identical to
  P33's, with the revision's sign-off and own checks passing, but not within one run of one commit.
* Power recovery at full load (release 1.1), deferred: the plan's section "Power at full load" splits P32's 67.04 mW
  by unit and kind (`make power-split`) and lists the measures for 15% less, reviewed (design review, section
  "Power review"). Six RTL measures and a clock buffer sizing step were built to the clock tree and global route
  at commit `2832b13` (runs Q1 to Q3). They estimate 49.8 mW at full load against 66.8 mW for P32's tree by the same
  estimate (`make placed-power`), with 0.347 ns of skew at slow against the 0.35 ns limit and -0.796 ns with 33.3 ns
  of TNS at global route (P32: -0.739 ns, 13.5 ns). They were taken out of the RTL and flow again because their base
  has not been closed (Runs, record R22).
* The ECO revision's update path closes with two-cycle paths from the gradient and azimuth step registers
  (`eco/update_path.sdc`): +0.113 ns at slow on P36 (`make eco-slack`). On one cycle (`eco/update_path_slack.tcl`
  with `constraints/func.sdc` alone) it reads -0.821 ns (from `u_newton/u_combine/gb[10]`; -1.027 ns on P35,
  -0.213 ns on P28), because the gradient clamp's gates, which have no stronger size, lie on long wires between
  the gradient registers and the Doppler estimate adder.
* Mapping the gather derotator ahead of generic synthesis gained 0.48 ns unloaded in a trial, but its equivalence
  proof stayed undecided, so it is not in the flow (record R16). The product halves of C-31 close that path without
  it.
* The quarter-bin Doppler clamp raises the model's worst residual Doppler error on the base accuracy targets from
  0.022 to 0.23 bin.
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
| `eco/` | both ECOs: RTL and bench patches, the revision's extra constraints, patch derivation and the ECO stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `runs/` | run table and records; `runs/reports/` holds report excerpts of the last full pass |

## Tools and commands

The project needs the `signoff` command (installed sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy,
the ihp-sg13g2 kit in `$PDK_ROOT`, and the `z3` solver for the ECO patch derivation.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, flow through placement, own floorplan checks, `signoff run --early` on the placed database |
| `make signoff` | every stage of the base to GDS, its own checks and whole sign-off run, then the ECO revision, its disturbance count, patch proofs, sign-off run, clock check and scan flush (hours) |
| `make eco-route` | both ECOs on the routed base: sources, synthesis, patches, the ECO stages and their finish and GDS |
| `make eco-disturbance`, `make eco-prove`, `make eco-slack`, `make eco-signoff` | the ECO revision's disturbance count, final-netlist proofs, update path slack and sign-off run |
| `make -f Makefile.flow finish` | synthesis to GDS with the repair on the routed database, each stage redone only when its inputs' content changed |
| `make clock-check`, `make scan-flush`, `make x-check` | the own clock tree, scan flush and four-state checks |
| `make handoff` | hand-off views of both revisions from their routed databases |
| `make vectors` | regenerate `tests/cases/bench` from the model |

`.ci/run` calls `make ci`. The build folder is `build/`.
