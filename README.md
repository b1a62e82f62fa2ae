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

**State: release 1.0, at commit `6b7f164`.** Both revisions pass sign-off at the same locked limits from one
`make signoff` of that commit (run P31), with the project's own checks passing on each. The layout figures in this
README are those of release 1.0 and of the later runs on its design (P32, P33, E4), whose RTL is that of `3059edd`.

The head of `main` is release 1.0.2 in preparation, not yet signed off. It is release 1.0.1's design (`e7f02a8`)
with two mends:

* Ingest: a misframed detection whose last beat was taken in the core cycle in which a clear acts was neither
  counted in `DISCARDS` nor flagged in `STATUS` bit 0. The framing register now keeps that beat's error through the
  clear. The bench's clear run sweeps such a beat across a clearing `CONTROL` write (36 trials). It fails on the RTL
  before the mend and passes after it, on both revisions.
* Constraints: sign-off's shift mode held `scan_en` at 1 by case analysis, and functional mode holds it at 0, so
  no mode timed its tree. Shift mode now times `scan_en` as data against the 10.0 ns port budget of the 40.0 ns
  clock, for setup and hold, to every scan select pin and clock gate test enable. The delivered shift SDC is written
  from it.

Both change the layout, so the base is rebuilt from RTL and both ECOs are derived on it again. The first such run
(P34) placed gather's derotator 0.4 ns worse than P33 and was stopped after detailed routing at -1.13 ns. The
derotator now registers each product as two halves, which leaves every output as it was cycle for cycle (review row
C-31). The release run P35 (`make signoff`, in a build folder that started empty, Runs, record R24) has routed the
base. Its first sign-off passed setup (+0.059 ns at slow), hold (+0.018 ns at fast) and every other timing item,
`scan_en` in shift mode included, and failed on two findings that the route ECO now handles (`828a5d4`, review rows
C-33 and C-34): a capture register at 300.2 fF against 300 fF, and a gated clock branch that the global router had
detoured, which put 53 port registers outside sign-off's port skew window. The project's clock check, which had
estimated the routed wires from placement, now reads the extracted parasitics (C-35). P35 was continued from the
route ECO at `828a5d4`, and the base's sign-off on that database passed: SIGNOFF PASS with 29 checks, `record`
writing the new figures (setup +0.059 ns at slow, hold +0.018 ns at fast, port skew 0.216 ns, 68.32 mW, static drop
0.131%; `runs/reports/signoff_p35.txt`). The register skew of the plan is missed by 0.052 ns on placement estimates (0.402 ns against
0.35 ns, listed in `signoff/pending`). That pass was a run of its own with `--record`, not yet the sign-off of one `make signoff` with `record` compared,
and the ECO part of P35 had not ended. Until both have run, neither revision of the head is declared signed off, and
the layout figures below remain release 1.0's.

Release 1.0.1 (`e7f02a8`) is not declared. Its release run P33 signed off the base, but its ECO part did not run to
its end before its build folder was lost, and the two mends above supersede it. It is built by `git checkout
e7f02a8`, then `make signoff` from an empty `build/` (with `signoff` and the tools of "Tools and commands"
installed). The power measures of release 1.1 are deferred. They are kept at commit `2832b13` and are not in the
head's RTL or flow.

Release 1.0:

* Base: **SIGNOFF PASS** (30 checks passed, `record` holding the figures to `runs/signoff.csv`; `signoff/pending`
  empty at P31): setup +0.061 ns at slow, hold +0.031 ns at fast, every check of both modes at slow, typical and fast met.
  The final netlist is identical to P28's, and the floorplan, four-state reset, clock tree and scan flush checks
  pass.
* ECO revision (base plus the step limit and the convergence flag, on the base's routed database): **SIGNOFF PASS**
  (31 checks passed, `record` among them): setup +0.045 ns at slow, hold +0.029 ns at fast, frozen pins, macros,
  placement, clock tree and the grid's TopMetal1 straps, and the patched netlist proved equal to the revised RTL.
  The update path meets 7.30 ns with two-cycle paths from the gradient and azimuth step registers, which load 16
  and 2 cycles before the update (`eco/update_path.sdc`, asserted in the RTL on every load). ECO 1 changes 203
  instances (0.233%) and ECO 2 48 (0.055%), both patches pass their final-netlist proofs, the revision's 8 chains
  flush and its clock tree check passes.
* Hand-off views of both revisions were built by `make handoff` from P31's databases, each with a stand-alone SDC
  that reads back clean.

P31 ran in a clean checkout of `6b7f164` whose build folder held the base stages of P29 (a `make signoff` of
`5a5bd45` from an empty build folder) and P30. Runs, record R20, gives the run and its figures;
`runs/reports/signoff_p31.txt` holds its result lines.

Release 1.0.1 answers three findings of a reading of release 1.0 as a hand-off (design review, section "Release
review"; Runs, record R21):

* The supply grid below TopMetal1 was not held in the revision. `make eco-supply-grid` now compares every supply
  wire and via on every layer, and the supply pins, of ECO 1 and of the revision with the base, shape by shape; it
  failed on a damaged copy (one strap moved, one via removed). On run E4 (both ECOs on P32's base) it passed for
  ECO 1 and for the revision: 76,611 shapes, none added or removed. Sign-off's `frozen` check holds pins, macros,
  placement, clock tree and the TopMetal1 straps; this check holds the rest of the grid.
* Power and drop were averaged over the whole workload run, table load included. Both sign-off configurations now
  count the loaded span. The base's sign-off on P32 reads **67.04 mW** at typical (53.0 mW before) and a static drop
  of 0.118% on VSS and 0.102% on VDD, SIGNOFF PASS with 28 checks (`record` writing the new figures, `lock` with no
  locked copy in that clone's folder). The revision's sign-off on E4 reads **67.00 mW** (52.96 mW before) and the
  same drop; 29 checks passed, and `record` wrote the figures but failed on the pending row that waited for them,
  which is now removed.
* `make signoff` now runs its parts side by side. P32 rebuilt the base from an empty build folder in 3 hours 4
  minutes to P28's figures, and E4 built both ECOs on it to E3's figures. The whole release run from an empty
  folder at the 1.0.1 commit is not yet complete.

P28 and E3 were the runs that first signed off each revision (`runs/reports/signoff_p28.txt`,
`runs/reports/signoff_e3.txt`); P31 rebuilt the ECO revision to the same netlist and gave the same figures.

## Targets and results

Release 1.0, RTL of commit `3059edd` (frozen at `39af4ea`, with the core domain's release registers of
`3059edd`). Rows that name P28 are from its whole sign-off run (flow of `4c23029` on P27's
database from the route repair on, 8 threads, sign-off at `d8c8bcc`, `runs/reports/signoff_p28.txt`); rows that
name P27 from the run before it (flow and sign-off at `5785cf6`, `runs/reports/signoff_p27.txt`); rows that name P26 from the run before it
(flow and sign-off at `cb995a2`, `runs/reports/signoff_p26.txt`); rows that name P23 from the run before it (flow of
`44d44c2`, sign-off at `e63be4c`, `runs/reports/signoff_p23.txt`); rows that name P18 are from the earlier run (flow of `817f949`, 8 threads,
`runs/reports/signoff_p18.txt`); bench, coverage and mutants from the same run.

Rows that name E3 are from the ECO revision's whole sign-off run (ECO 2 stage at `e41a982` on E2's ECO 1, which
was built at `60466f8` to `2c40897` with the same ECO 1 scripts; sign-off at `e41a982`, `runs/reports/signoff_e3.txt`).

The release run P31 (`make signoff` at `6b7f164`) gave the same figures for every row that names P28, P29 or E3: its
final netlists equal P28's and E3's, both sign-off runs' `record` checks matched the figures in `runs/signoff.csv`
(setup, hold, power, wire length, cell area, cell count and bench figures), and its own checks gave the same counts
(`runs/reports/signoff_p31.txt`).

| target | requirement | base | ECO revision | run |
|---|---|---|---|---|
| throughput | 256 cycles a detection | 222 cycles | 222 cycles | sign-off bench, `test=workload` (P28, E3) |
| refiner iteration | 68 cycles | 65 cycles | 65 cycles | sign-off bench, every run |
| snapshot-buffer loop | 480 cycles | 430 cycles | 430 cycles | sign-off bench, every run |
| descriptor wait | 256 cycles | 65 cycles (66 worst over all runs) | 65 cycles | sign-off bench, every run |
| coverage | 90% of lines and branches | 100% of lines, 99.57% of branches | passes | function check of the head, the same at `e7f02a8` (record R24); P31 sign-off |
| mutants | sign-off bars | 93.3% (28 of 30), control 75% (15 of 20), the survivors of record R3 | passes | function check of the head, the same at `e7f02a8` (record R24); P31 sign-off |
| cells at synthesis | about 31,000 (`ROT_LANES` 1 or 2) | 66,794 logic cells with `ROT_LANES` = 1 (71,139 with ties and buffers) | 70,868 in the synthesized revision | P18 sign-off; E3 sign-off |
| utilization over the L | 45% at the start | 44.70% (scan-mapped cells plus macros over the L core) | base's placement | P12, `scripts/check_utilization.py` |
| outline | L, notch 40% x 45% | frozen: die 2,390 x 2,390 um, notch x 1,434 to 2,390 um, y 1,314.5 to 2,390 um | unchanged (frozen check) | synthesis of P4; E3 sign-off |
| store channels | at least 26 um of rows (DR-5) | 86.9 um in 110 um channels | unchanged | P22, `scripts/check_channels.py` |
| global routing | no overflow | 0 | incremental route of the patch nets | P23, P25, P26, P27 (P28 and P29 give the same global route) |
| scan | 8 chains within 1%, flushed | 8 chains of 899 or 900 flops (0.11% apart); all flush in simulation of the routed netlist | 8 chains of 899 or 900 with both new flops; all flush | P28, P29 and E3, `make scan-flush` |
| clock tree | leaves of 8, 6 near the revision registers, SRAM pins 0.6 to 1.0 ns early, register skew 0.35 ns at slow, clock pins 150 ps at typical | designed tree of P27, routed in P28: skew 0.296 ns at slow (0.273 typical, 0.289 fast), port registers within 0.140 ns of the mean, SRAM lead 0.781 ns, leaves of 7 at most and 6 near the revision registers, every clock net within 8 loads; sign-off's clock checks pass | frozen; new flops on leaves of 2 and 5 sinks; skew 0.296 ns at slow (0.273, 0.288), SRAM lead 0.781 ns | P28, P29 and E3, `make clock-check` and sign-off |
| core clock | 7.30 ns at slow, hold at fast | setup +0.061 ns at slow (`u_gather/s_q[2]` to `u_gather/qs_q[29]`), hold +0.031 ns at fast; shift-mode timing and recovery met | setup +0.045 ns at slow (`u_newton/refine_entry` to `u_newton/gen_lane[0].u_multiply/factor_a_q[47]`), hold +0.029 ns; update path +0.052 ns with its two-cycle paths | P28 and E3 sign-off |
| ECO disturbance | 1% of instances each | - | ECO 1: 203 of 87,291 (0.233%); ECO 2: 48 of 87,494 (0.055%) | E3, `make eco-disturbance` |
| port skew | sign-off bars | 0.25 ns (clk_core), 0.19 ns (clk_csr) at slow | clocks check passes | P18 sign-off; E3 sign-off |
| routing | Metal1 to Metal5, no violation | 0 violations, 4.60 m of wire, antennas 0 | 0 violations, 4.64 m of wire | P28 and E3 sign-off |
| static drop | 3% per rail at full load | 0.118% (VSS), 0.102% (VDD) over the workload's loaded span (0.12% and 0.08% over the whole run in P28) | 0.118% (VSS), 0.102% (VDD) over the loaded span (0.12% and 0.08% over the whole run in E3) | P32 and E4 sign-off |
| power | reported | 67.04 mW at typical over the workload's loaded span: clock tree 17.52, registers 16.52, combinational 18.62, SRAM 14.39, leakage 0.02 (53.0 mW over the whole run in P28) | 67.00 mW over the loaded span: clock tree 17.53, registers 16.50, combinational 18.58, SRAM 14.38, leakage 0.02 (52.96 mW over the whole run in E3) | P32 and E4 sign-off |
| DRC, LVS | clean | pass (LVS with the SRAMs as the kit's black boxes) | pass | P28 and E3 sign-off |
| slew, capacitance, fanout | sign-off bars | pass | pass | P28 and E3 sign-off |

`ROT_LANES` is 1. A second lane adds about 21,000 cells to the refiner and is not needed for throughput. The cell
count is 2.2 times the plan's 31,000. Most of it is arithmetic that the specification fixes: the refiner's 22-bit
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

| result | base, P31 (release run) | ECO revision, P31 (release run) |
|---|---|---|
| configuration | `signoff/senna_doa.toml` | `signoff/senna_doa_eco.toml`, same limits file, `[frozen]` on the base's routed database |
| verdict | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| pass | lock, design, size, bench, coverage, structure, crossings, equiv, placement, parasitics, electrical, slack, corners, gatesim, grid, antenna, power, mutants, clocks, constrained, exceptions, sdc, macros, ir, routing, rtl, lvs, drc, goals, record | the same, and frozen |
| not applicable | frozen, rebuilt, levels, faults | rebuilt, levels, faults |
| earlier passes | P28 (29 checks, `--record`), P29 and P30 (30) | E3 (30 checks, `--record`) |

`runs/reports/signoff_p31.txt` holds the result lines of the release run, and `runs/reports/signoff_p28.txt` and
`runs/reports/signoff_e3.txt` those of the first passes; Runs, records R18 to R20, gives the runs behind them.
`signoff/pending` is empty again: its one row, the revision's `record`, waited for the loaded-span figures,
which E4 wrote (release 1.0.1, above). In P31 the project's own checks passed on both revisions: `make clock-check` at slow,
typical and fast and `make scan-flush` on each, `make flow-checks` and `make x-check` on the base (also in CI), and
`make eco-disturbance` and `make eco-prove` on the ECO revision. The flow's final timing with sign-off's
extraction conventions (`make -f Makefile.flow final-timing`) read +0.061 ns at slow and +0.031 ns hold at fast on
P28, as sign-off does.

Two stages work on the routed database, between `route` and `finish`. The route repair
(`make -f Makefile.flow route-repair`) extracts parasitics in a session of its own, sizes up drivers over their
capacitance limit on those wires, repairs slew, capacitance, fanout, setup and hold, and reroutes every touched net
(P27 and P28: 120 cells, 243 nets). The route ECO (`make -f Makefile.flow route-eco`) then runs two passes on
fresh extractions. On each path within 0.05 ns of failing, a buffer far from a weaker driver moves beside it, a
driver without a stronger cell whose only load is far away gets a buffer, and other drivers take stronger cells
where the total negative slack falls. Drivers over their slew or capacitance limit are sized up or buffered. Only
the changed cells' nets are rerouted. On P28 it moved one repeater on the gather derotator's path (-0.06 ns to
+0.06 ns), buffered the slew miss of P27 and sized up one register for its load.

The ECO revision is built on P28's routed database by `make eco-route`. Each patch is derived by comparing the
revision's synthesized netlist with the start netlist (`eco/derive_patch.py`: simulation signatures, then z3 proofs
of each candidate and of every compared point, the points beyond a changed module cut compared with the cut's
revised value), and a scripted stage on the routed database places, sizes and routes only the patch, with every
other cell and net held (`eco/eco_stage.tcl`, `eco/eco_size.tcl`), followed by two route ECO passes limited to the
patch's cells. ECO 1 adds 118 patch cells and no register; ECO 2 adds 31 patch cells and the two flops of the flag,
on existing clock leaves and scan chains.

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
* Sign-off of the base and of the ECO revision, both SIGNOFF PASS with an empty pending list, from one `make signoff`
  of `6b7f164` (P31, release 1.0), after the first passes of P28 and E3. Earlier whole runs (P23, P26, P27 on the
  base, E1 and E2 on the revision) ended in SIGNOFF FAIL; Runs gives their misses.
* Both ECOs as patches in `eco/` applied to a copy of the RTL and bench, and as scripted stages on the routed base;
  their disturbance count (`make eco-disturbance`, seen to fail on a copy with 2% of its instances moved), their
  final-netlist proofs (`make eco-prove`: 915 and 1,024 compared points proved, none changed), the frozen check and
  sign-off's equivalence of the revision, and the scan flush of its netlist.
* The project's own checks, each seen to fail on a bad input: floorplan (including SRAM pins off the tracks),
  utilization, channels, notch, scan chains (`make flow-checks`), clock tree (`make clock-check`), scan flush
  (`make scan-flush`, `make scan-flush-bad`), four-state reset (`make x-check`), ECO disturbance, and the assertion
  behind the ECO revision's two-cycle paths (every bench run failed on it with the azimuth step loaded a cycle
  later).
* Hand-off views of both revisions (`make handoff`): GDS, abstract LEF, Liberty at slow, typical and fast, netlist,
  SPEF per corner, and SDC for `func` and `shift`, from P31's databases (as before from P28's and E3's, whose
  netlists are the same). Each stand-alone SDC read back clean and gave the writing session's slack (base +0.0605
  ns, revision +0.0449 ns setup at slow), and each damaged copy failed that check.

Open:

* Release 1.0.2: the release run P35 of the head, with both revisions' sign-off, own checks and `make handoff`
  from its databases (Runs, record R24). Its base is routed and was continued from the route ECO at `828a5d4`;
  the base's sign-off with `--record` passed there (above), and `runs/signoff.csv` holds its figures. To do: the ECO
  part on that base, the revision's `--record` run, then `make signoff` again with the stages kept, which must give
  SIGNOFF PASS with `record` compared for both revisions, and `make handoff` from its databases.
* The clock check's register skew on placement estimates, 0.402 ns at slow against the plan's 0.35 ns (listed in
  `signoff/pending`, review row C-34). The lasting cure for the ingest gate's detoured branch is in the clock tree
  stage and needs a new layout from the tree on.
* The comment above the rebuffer-chain rule in `flow/free_store_buffers.tcl` still gives the trial's reading of
  the -1.44 ns at global route as a row of repeaters on a long wire, which P35 showed to be an estimate of merged
  nets (review row C-32). The script is an input of P35's clock tree stage, so the comment is corrected with the
  next layout.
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
  (`eco/update_path.sdc`). On one cycle it read -0.213 ns at slow (from `u_newton/u_combine/gb[15]`), because the
  gradient clamp's gates, which have no stronger size, lie on about 700 um of wire between the gradient registers
  and the Doppler estimate adder.
* Mapping the gather derotator ahead of generic synthesis gained 0.48 ns unloaded in a trial, but its equivalence
  proof stayed undecided, so it is not in the flow (record R16). P28 closes that path without it.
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
