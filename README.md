# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![placed design](doc/images/placed.png)

The picture shows the placed design of run P3 (run table, Runs) (store column in the north-west with its
channels, FFT banks under the closed north-east notch, tables A and B, standard cells in blue).

**State: not signed off.** The RTL, model and bench are complete at full size and pass; the flow reaches detailed
placement. Clock tree, routing, GDS and the whole sign-off run are not built yet.

## Targets and results

Figures from commit `0a963c8` (RTL, constraints and flow settings as in `f6131b5`), whose CI run from a clean checkout made run P3, and from the bench runs of the same commit.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 256 cycles a detection | 222 cycles | bench `test=workload`, `bench_cycles_per_detection` |
| refiner iteration | 68 cycles | 65 cycles | bench, every run, `bench_max_newton_iter_cycles` |
| snapshot-buffer loop | 480 cycles | 430 cycles | bench, every run |
| descriptor wait | 256 cycles | 65 cycles | bench, every run |
| cells at synthesis | about 31,000 (`ROT_LANES` 1 or 2) | 66,807 with `ROT_LANES` = 1, buffers and ties aside (71,151 in all) | synthesis of P3 |
| core clock, placed | 7.30 ns, worst slack -0.37 ns or better at placement | -0.34 ns (functional mode, slow corner, scan flops, 5% derate, 0.22 ns uncertainty, placement parasitics) | P3 |
| utilization over the L | 45% at the start | 44.70% (scan-mapped cells plus macros over the L core) | P3, `scripts/check_utilization.py` |
| outline | L, notch 40% x 45% | die 2,390 x 2,390 um, notch x 1,434 to 2,390 um, y 1,314.5 to 2,390 um | P3 |
| store channels | at least 26 um of rows (DR-5) | 34.0, 37.8, 37.8, 37.8 um | P3, `scripts/check_channels.py` |
| scan | 8 chains within 1% | 8 chains of 898 or 899 flops | P3, `scripts/check_floorplan.py` |
| static drop | 3% per rail | 0.51% (VDD), 0.29% (VSS), an estimate from the flow's own power figure at placement, not the workload's activity | P3, `flow/power_grid_check.tcl` |
| hold, DRC, LVS, sign-off drop | sign-off | not run | |

`ROT_LANES` is 1. A second lane adds about 21,000 cells to the refiner (unit synthesis of `sd_newton`) and is not
needed for throughput. The cell count is 2.2 times the plan's 31,000. Most of it is arithmetic that the specification
fixes: the refiner's 22-bit block-scaled sums and 46-bit gradient and Hessian products (about 33,400 cells in its
unit synthesis), which the review case R2-1 made necessary for residual Doppler resolution, the beam unit's four
17x16 multipliers, and the snapshot buffer's two 64:1 read multiplexers. The locked size limit (1.5 times 62,000
cells) is met; the plan's figure is not.

## What is closed and what is open

Closed at this commit:

* Specification (`spec/senna_doa.rst`), interface (`doc/interface.rst`), implementation plan (`doc/plan.rst`),
  integration notes (`doc/integration.rst`) and review table (`doc/design_review.rst`).
* Bit-accurate reference model with 37 unit tests; generated bench vectors held to their generator.
* RTL of every unit at full size; unit benches for the front, beam, refiner and register block.
* Top-level bench, ten runs, all passing: `signoff run --only lock,design,bench` passes; coverage 100% of lines and
  99.8% of branches; mutants 26 of 30 and 15 of 20 caught (bars 26 and 14).
* Constraints for modes `func` and `shift`; `signoff run --early` on the placed database passes lock, sdc,
  constrained and exceptions in both modes.
* Flow through placement with the designed floorplan, pin placement, power grid and 8 scan chains; the project's own
  floorplan checks pass.

Open:

* Placed worst slack is -0.34 ns. The worst paths run from the refiner's entry and element selects through the
  snapshot buffer's 64:1 read multiplexer (about 4 ns of select fan-out buffering) into a multiplier operand
  register, and through the Hessian scaling in the refiner's combine stage. Both are RTL structure (Runs, record R1).
* With the flow SDC, which leaves `scan_en` free so that shift paths get hold repair, `scan_en` fan-out to scan
  enables reads -0.76 ns against the functional clock and a 3.65 ns input budget. The flow SDC needs the shift budget
  on that input; sign-off's functional mode holds `scan_en` at 0 and does not see it.
* Clock tree, routing, GDS and the whole sign-off run in both modes; hold at the fast corner (-0.60 ns before hold
  repair at placement).
* IR drop: the placed estimate of 0.51% assumes a uniform activity of 0.2; with activity propagated from the inputs
  the tool read a 10.4% hot spot at the FFT butterfly. Only the workload's activity at sign-off settles it.
* Global route has not been run, so congestion in the store column and its channel mouths (review item DR-5) is not
  known; the placer's routability mode ended at a congestion figure of 1.118.
* The outline moved between 2,390 and 2,410 um as the RTL changed; it is frozen with `OUTLINE_FIXED_SIDE` at RTL
  freeze.
* The plan's cell figure (above). RTL is not frozen.
* Mutant survivors that leave every port trace unchanged are listed with their reasoning in the run records (Runs, record R3).

## Layout of the repository

| path | content |
|---|---|
| `spec/` | functional specification |
| `doc/` | interface, implementation plan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, `sd_pkg.sv` first |
| `model/` | reference model, its unit tests, and the vector generator |
| `tb/` | top-level bench and its generated vectors |
| `tests/units/` | unit benches; `tests/models/` holds cell models for them |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | the project's own floorplan checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

## Tools and commands

The project needs the `signoff` command (installed sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the
ihp-sg13g2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, `signoff run --only lock,design,bench,coverage,mutants`, flow through placement, own floorplan checks, `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and placement, each stage redone only when its inputs' content changed |
| `make vectors` | regenerate `tb/vectors` from the model |
| `make -C tests/units/newton run` | the refiner's unit bench (others: `tests/units/*/`) |

`.ci/run` calls `make ci`. The build folder is `build/`.
