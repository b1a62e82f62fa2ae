# Senna-DOA

Senna-DOA is the Doppler-compensated MIMO angle estimator of a 77 GHz corner-radar SoC: one flat hard block in IHP
SG13G2 at 137 MHz with 12 of the kit's SRAM macros on an L-shaped outline. For each CFAR detection it takes 32
complex samples of a 4-transmitter, 8-receiver virtual array, corrects them for the coarse Doppler bin, forms a
64-point beam spectrum, and refines azimuth and residual Doppler from the spectrum's peak with up to three Newton
iterations.

![placed design](doc/images/placed.png)

The picture shows the placed design of trial P2 (run table, Runs) (store column in the north-west with its
channels, FFT banks under the closed north-east notch, tables A and B, standard cells in blue).

**State: not signed off.** The RTL, model and bench are complete at full size and pass; the flow reaches detailed
placement. Clock tree, routing, GDS and the whole sign-off run are not built yet.

## Targets and results

Figures from commit `f6131b5` (RTL, constraints and flow settings) and the runs named in the run table (Runs).

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 256 cycles a detection | 222 cycles | bench `test=workload`, `bench_cycles_per_detection` |
| refiner iteration | 68 cycles | 65 cycles | bench, every run, `bench_max_newton_iter_cycles` |
| snapshot-buffer loop | 480 cycles | 430 cycles | bench, every run |
| descriptor wait | 256 cycles | 65 cycles | bench, every run |
| cells at synthesis | about 31,000 (`ROT_LANES` 1 or 2) | 66,806 with `ROT_LANES` = 1, buffers and ties aside (71,151 in all) | synthesis of trial P2 |
| core clock, placed | 7.30 ns, worst slack -0.37 ns or better at placement | -0.32 ns (functional mode, slow corner, scan flops, 5% derate, 0.22 ns uncertainty, placement parasitics) | trial P2 |
| utilization over the L | 45% at the start | 43.98% (scan-mapped cells plus macros over the L core) | trial P2, `scripts/check_utilization.py` |
| outline | L, notch 40% x 45% | die 2,410 x 2,410 um, notch x 1,446 to 2,410 um, y 1,325.5 to 2,410 um | trial P2 |
| store channels | at least 26 um of rows (DR-5) | 34.0, 37.8, 37.8, 37.8 um | trial P2, `scripts/check_channels.py` |
| scan | 8 chains within 1% | 8 chains of 898 or 899 flops | trial P2, `scripts/check_floorplan.py` |
| hold, IR drop, DRC, LVS | sign-off | not run | |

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

* Placed worst slack is -0.32 ns. The worst path runs from the refiner's element index through the snapshot
  buffer's 64:1 read multiplexer (4.1 ns of select fan-out buffering) into a multiplier operand register; the next is
  gather's derotator multiply. Both are RTL structure (Runs, record R1).
* With the flow SDC, which leaves `scan_en` free so that shift paths get hold repair, `scan_en` fan-out to scan
  enables reads -0.76 ns against the functional clock and a 3.65 ns input budget. The flow SDC needs the shift budget
  on that input; sign-off's functional mode holds `scan_en` at 0 and does not see it.
* Clock tree, routing, GDS and the whole sign-off run in both modes; hold at the fast corner; IR drop.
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
