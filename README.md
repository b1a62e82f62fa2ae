# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![routed design](doc/images/routed.png)

The picture shows the base of run P35 (the head's RTL, flow of `828a5d4`) after detailed routing, the route repair
and the route ECO stage (the flow's final routing view, halved): store column in the north-west with its four
channels, FFT banks under the closed north-east notch with table A under FFT bank 1, table B in the south-east
corner.

**State: release 1.0.2, at commit `2aee9ac`, not declared signed off.** One `make signoff` of that commit
(release run P35) gives SIGNOFF PASS for both revisions at the same locked limits, `record` compared, and every
project check passes except one: the clock check's register skew on placement estimates, 0.402 ns at slow against
the plan's 0.35 ns, on the base and on the revision, whose tree is frozen. It stands in `signoff/pending`. Until it
passes, the last release declared signed off is 1.0 (`6b7f164`, run P31).

The head adds one step to the clock tree stage for that miss (`flow/clock_column_return.tcl`): a clock buffer left
inside the store column while all its loads lie outside it moves to those loads. It keeps the ingest write-data
branch under the column, where P35 had routed it round bank 0. Run P36 built the head's base from the tree stage
to GDS: the gate's wire no longer detours, the route ECO changed nothing (+0.07 ns setup, +0.02 ns hold on its
extraction), and the clock check passes at every corner (register skew 0.339 ns at slow on placement estimates,
port registers within 0.231 ns of the mean on extraction; Runs, record R25). Its sign-off, both ECOs and theirs
have not been run, so every sign-off and layout figure below is P35's, at `2aee9ac`.

Release 1.0.2 is release 1.0.1's design (`e7f02a8`) with two mends:

* Ingest: a misframed detection whose last beat was taken in the core cycle in which a clear acts was neither
  counted in `DISCARDS` nor flagged in `STATUS` bit 0. The framing register now keeps that beat's error through the
  clear. The bench's clear run sweeps such a beat across a clearing `CONTROL` write (36 trials). It fails on the RTL
  before the mend and passes after it, on both revisions.
* Constraints: sign-off's shift mode held `scan_en` at 1 by case analysis, and functional mode holds it at 0, so
  no mode timed its tree. Shift mode now times `scan_en` as data against the 10.0 ns port budget of the 40.0 ns
  clock, for setup and hold, to every scan select pin and clock gate test enable. The delivered shift SDC is written
  from it.

Both change the layout, so the base was rebuilt from RTL and both ECOs were derived on it again. To close the
rebuilt base, gather's derotator registers each product as two halves (`40cd5e4`, review row C-31), and the route
ECO sizes up drivers within 1% of a slew or capacitance limit and buffers a clock gate whose output slew exceeds
0.4 ns (`828a5d4`, rows C-33 and C-34). P35 built the base from an empty build folder, continued by its stamps
through those commits, and the ECO revision on it (Runs, record R24):

* Base: **SIGNOFF PASS** (30 checks): setup +0.059 ns at slow, hold +0.018 ns at fast, `scan_en` +16.78 ns in
  shift mode, port skew 0.216 ns, 68.32 mW, static drop 0.131%.
* ECO revision: **SIGNOFF PASS** (31 checks, `frozen` among them): setup +0.050 ns, hold +0.012 ns, 68.27 mW.
  ECO 1 changes 210 instances (0.240%) and ECO 2 40 (0.046%), both final netlists are proved equal to their
  revised RTL, the supply grid is unchanged shape by shape, and the revision's 8 chains flush.
* Hand-off views of both revisions (`make handoff` from P35's databases), each stand-alone SDC reading back with
  the writing session's slack.

`runs/reports/signoff_p35_release.txt` holds the result lines of that `make signoff`, and
`runs/reports/signoff_p35.txt` and `runs/reports/signoff_p35_eco.txt` those of the `--record` runs before it.

Release 1.0.1 (`e7f02a8`) is not declared: its release run P33 signed off the base, but its ECO part did not run to
its end, and release 1.0.2 supersedes it. Release 1.0 (`6b7f164`) passed sign-off on both revisions from one
`make signoff` (P31, record R20), with every project check passing. Each release is built by `git checkout` of its
commit (`2aee9ac` for 1.0.2), then `make signoff` from an empty `build/` (with `signoff` and the tools of "Tools and
commands" installed). P35's base stages were kept by stamps whose inputs equal those of `2aee9ac`, and its ECO
stages ran at `c83def1`, whose ECO scripts are those of `2aee9ac`. The
power measures of release 1.1 are deferred; they are kept at commit `2832b13` and are not in the head's RTL or flow.

## Targets and results

Release 1.0.2, run P35: RTL of the head, base flow as of `828a5d4`, ECO stages and both sign-off runs of
`make signoff` at `2aee9ac` (`runs/reports/signoff_p35_release.txt`); the own checks are those of the same run.
Bench, coverage and mutants are those of the same sign-off runs.

| target | requirement | base | ECO revision | run |
|---|---|---|---|---|
| throughput | 256 cycles a detection | 222 cycles | 222 cycles | sign-off bench, `test=workload` |
| refiner iteration | 68 cycles | 65 cycles | 65 cycles | sign-off bench, every run |
| snapshot-buffer loop | 480 cycles | 430 cycles | 430 cycles | sign-off bench, every run |
| descriptor wait | 256 cycles | 65 cycles | 65 cycles | sign-off bench, every run |
| coverage | 90% of lines and branches | 100% of lines, 99.57% of branches | 100% of lines, 99.58% of branches | sign-off |
| mutants | sign-off bars | 93.3% (28 of 30), control 80% (16 of 20, one set aside), the survivors of record R3 | 93.3% (28 of 30), control 75% (15 of 20) | sign-off |
| cells at synthesis | about 31,000 (`ROT_LANES` 1 or 2) | 69,823 logic cells with `ROT_LANES` = 1 (71,897 with ties and buffers) | 72,065 with ties and buffers | sign-off `size` |
| utilization over the L | 45% at the start | 44.94% (scan-mapped cells plus macros over the L core) | base's placement | `make flow-checks` |
| outline | L, notch 40% x 45% | frozen: die 2,390 x 2,390 um, notch x 1,434 to 2,390 um, y 1,314.5 to 2,390 um | unchanged (frozen check) | synthesis of P4; sign-off |
| store channels | at least 26 um of rows (DR-5) | 86.94 um in 110 um channels | unchanged | `make flow-checks` |
| global routing | no overflow | 0 | incremental route of the patch nets | P35 global route |
| scan | 8 chains within 1%, flushed | 8 chains of 907 or 908 flops (0.11% apart); all flush in simulation of the routed netlist | 8 chains of 907 or 908 with both new flops; all flush | `make scan-flush` |
| clock tree | leaves of 8, 6 near the revision registers, SRAM pins 0.6 to 1.0 ns early, register skew 0.35 ns at slow on placement estimates, clock pins 150 ps at typical | register skew 0.402 ns at slow on placement estimates (**misses**), 0.460 ns extracted (0.280 typical, 0.226 fast); port registers within 0.234 ns of the mean; SRAM lead 0.795 ns; leaves of 7 at most and 6 near the revision registers; clock pins 121 ps at typical | frozen; skew 0.402 ns on estimates (**misses**), 0.463 ns extracted; SRAM lead 0.795 ns | `make clock-check` and sign-off `clocks` |
| core clock | 7.30 ns at slow, hold at fast | setup +0.059 ns at slow (`u_newton/read_element_q[1]` to `gen_lane[0].u_multiply/factor_a_q[47]`), hold +0.018 ns at fast (shift mode); `scan_en` +16.78 ns in shift | setup +0.050 ns at slow (the same path), hold +0.012 ns at fast (shift mode); update path +0.094 ns with its two-cycle paths (-1.027 ns on one cycle) | sign-off |
| ECO disturbance | 1% of instances each | - | ECO 1: 210 of 87,640 (0.240%); ECO 2: 40 of 87,850 (0.046%) | `make eco-disturbance` |
| port skew | sign-off bars | 0.216 ns (`clk_core`, limit 0.5 ns), 0.374 ns (`clk_csr`, limit 0.6 ns) at slow | 0.216 ns, 0.374 ns | sign-off `clocks` |
| routing | Metal1 to Metal5, no violation | 0 violations, 4.79 m of wire, antennas 0 | 0 violations, 4.84 m of wire, antennas 0 | sign-off |
| static drop | 3% per rail at full load | 0.131% (VSS, 1.57 mV), 0.088% (VDD, 1.06 mV) over the workload's loaded span | the same | sign-off `ir` |
| power | reported | 68.32 mW at typical over the workload's loaded span: clock tree 18.53, registers 16.72, combinational 18.68, SRAM 14.40, leakage 0.02 | 68.27 mW: clock tree 18.53, registers 16.71, combinational 18.65, SRAM 14.39, leakage 0.02 | sign-off `power` |
| DRC, LVS | clean | pass (LVS with the SRAMs as the kit's black boxes) | pass | sign-off |
| slew, capacitance, fanout | sign-off bars | pass (worst capacitance 294.4 fF of 300 fF) | pass | sign-off |

The mutant set aside in the base's run, 109, survived in every other run of the same RTL (record R3 gives its
reason).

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

| result | base, P35 (release run) | ECO revision, P35 (release run) |
|---|---|---|
| configuration | `signoff/senna_doa.toml` | `signoff/senna_doa_eco.toml`, same limits file, `[frozen]` on the base's routed database |
| verdict | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| pass | lock, design, size, bench, coverage, structure, crossings, equiv, placement, parasitics, electrical, slack, corners, gatesim, grid, antenna, power, mutants, clocks, constrained, exceptions, sdc, macros, ir, routing, rtl, lvs, drc, goals, record | the same, and frozen |
| not applicable | frozen, rebuilt, levels, faults | rebuilt, levels, faults |
| earlier passes | `--record` run at `828a5d4` (29 checks) | `--record` run at `c83def1` (30 checks) |

`runs/reports/signoff_p35_release.txt` holds the parts and result lines of the release run, and
`runs/reports/signoff_p35.txt` and `runs/reports/signoff_p35_eco.txt` those of the `--record` runs; Runs, record
R24, gives the runs behind them. In the release run the project's own checks passed on both revisions except the
clock check: `make flow-checks`, `make x-check` and `make scan-flush` on the base, and `make eco-disturbance`,
`make eco-prove`, `make eco-supply-grid` and `make scan-flush` on the ECO revision. `make clock-check` failed on
both at slow on the register skew on placement estimates alone, and passed at typical and fast. That item is the
one row of `signoff/pending`.

Two stages work on the routed database, between `route` and `finish`. The route repair
(`make -f Makefile.flow route-repair`) extracts parasitics in a session of its own, sizes up drivers over their
capacitance limit on those wires, repairs slew, capacitance, fanout, setup and hold, and reroutes every touched net
(P27 and P28: 120 cells, 243 nets). The route ECO (`make -f Makefile.flow route-eco`) then runs two passes on
fresh extractions. On each path within 0.05 ns of failing, a buffer far from a weaker driver moves beside it, a
driver without a stronger cell whose only load is far away gets a buffer, and other drivers take stronger cells
where the total negative slack falls. Drivers over their slew or capacitance limit are sized up or buffered. Only
the changed cells' nets are rerouted. It also sizes up the driver of the worst pin within 1% of its slew or
capacitance limit until none is left, and puts an `sg13g2_buf_8` beside a clock gate whose output slew exceeds
0.4 ns. On P35 it moved one repeater on the store's reset release, sized up five cells, the store capture register
among them, and buffered the ingest write-data gate (-0.090 ns to +0.058 ns).

The ECO revision is built on the base's routed database by `make eco-route`. Each patch is derived by comparing the
revision's synthesized netlist with the start netlist (`eco/derive_patch.py`: simulation signatures, then z3 proofs
of each candidate and of every compared point, the points beyond a changed module cut compared with the cut's
revised value), and a scripted stage on the routed database places, sizes and routes only the patch, with every
other cell and net held (`eco/eco_stage.tcl`, `eco/eco_size.tcl`), followed by two route ECO passes limited to the
patch's cells. On P35, ECO 1 adds 118 patch cells and no register; ECO 2 adds 26 patch cells and the two flops of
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
* Sign-off of the base and of the ECO revision of the head, both SIGNOFF PASS with `record` compared, from one
  `make signoff` of `2aee9ac` (P35, release 1.0.2). Release 1.0 passed the same way, with an empty pending list,
  from `6b7f164` (P31). Earlier whole runs (P23, P26, P27 on the base, E1 and E2 on the revision, the first sign-off
  of P35) ended in SIGNOFF FAIL; Runs gives their misses.
* Both ECOs as patches in `eco/` applied to a copy of the RTL and bench, and as scripted stages on the routed base;
  their disturbance count (`make eco-disturbance`, seen to fail on a copy with 2% of its instances moved), their
  final-netlist proofs (`make eco-prove`, P35: 757 and 862 compared points proved, none changed), the supply grid
  held shape by shape (`make eco-supply-grid`), the frozen check and sign-off's equivalence of the revision, and
  the scan flush of its netlist.
* The project's own checks, each seen to fail on a bad input: floorplan (including SRAM pins off the tracks),
  utilization, channels, notch, scan chains (`make flow-checks`), clock tree (`make clock-check`), scan flush
  (`make scan-flush`, `make scan-flush-bad`), four-state reset (`make x-check`), ECO disturbance, and the assertion
  behind the ECO revision's two-cycle paths (every bench run failed on it with the azimuth step loaded a cycle
  later).
* Hand-off views of both revisions (`make handoff`): GDS, abstract LEF, Liberty at slow, typical and fast, netlist,
  SPEF per corner, and SDC for `func` and `shift`, from P35's databases. Each stand-alone SDC read back clean and
  gave the writing session's slack (base +0.0587 ns, revision +0.0502 ns setup at slow in `func`), and each damaged
  copy failed that check.

Open:

* The clock check's register skew on placement estimates, 0.402 ns at slow against the plan's 0.35 ns, on both
  revisions of P35 (listed in `signoff/pending`, review row C-34), so release 1.0.2 is not declared signed off. On
  the placement estimate, the buffer that the route ECO puts beside the ingest write-data gate clocks the store
  write registers 0.08 ns ahead of the other registers; extraction, which sees the gate's detoured wire, gives
  0.460 ns over all registers at slow. The head's tree step of record R25 keeps the branch under the column, and
  the clock check passes on P36's finished base; its sign-off, both ECOs and theirs remain to be run, as one
  `make signoff` of the head.
* Release 1.0.1: not declared (above). E4 built both ECOs on P32's base, identical to P33's, with the revision's
  sign-off and own checks passing, but not within one run of one commit.
* Power recovery at full load (release 1.1), deferred: the plan's section "Power at full load" splits P32's 67.04 mW
  by unit and kind (`make power-split`) and lists the measures for 15% less, reviewed (design review, section
  "Power review"). Six RTL measures and a clock buffer sizing step were built to the clock tree and global route
  at commit `2832b13` (runs Q1 to Q3). They estimate 49.8 mW at full load against 66.8 mW for P32's tree by the same
  estimate (`make placed-power`), with 0.347 ns of skew at slow against the 0.35 ns limit and -0.796 ns with 33.3 ns
  of TNS at global route (P32: -0.739 ns, 13.5 ns). They were taken out of the RTL and flow again because their base
  has not been closed (Runs, record R22).
* The ECO revision's update path closes with two-cycle paths from the gradient and azimuth step registers
  (`eco/update_path.sdc`): +0.094 ns at slow on P35. On one cycle it reads -1.027 ns (from
  `u_newton/u_combine/gb[12]`; -0.213 ns on P28), because the gradient clamp's gates, which have no stronger size,
  lie on long wires between the gradient registers and the Doppler estimate adder.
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
