# Senna-DOA angle estimator: limits from the requirements.
# Flat block in IHP SG13G2; corners are the kit's defaults (slow, typical, fast).
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail at full-load activity

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the top level's

[timing]

[[timing.clock]]                   # core clock, functional mode: 137 MHz
name = "clk_core"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]                   # register clock, asynchronous to the core clock
name = "clk_csr"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]                   # scan shift at 25 MHz
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]                   # register clock in shift, where the SDC defines it
name = "clk_csr"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
optional = true

[[timing.port]]                    # west: snapshot stream from the detector
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]                    # south: result stream to the packer across the die
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]                    # south: register port on the register clock
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]                    # every other port in functional mode (scan outputs carry a chain tail)
name = "*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]                    # scan shift: every port against the 40 ns shift clock
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]                           # throughput: one detection per 256 cycles, from the workload run
figure = "bench_cycles_per_detection"
max = 256

[[goal]]                           # Newton loop: one iteration, estimate to estimate, in 68 cycles at most, worst of all runs
figure = "bench_max_newton_iter_cycles"
max = 68

[[goal]]                           # outline fixed at RTL freeze: 2,390 um square bounding box (45% utilization over the L)
figure = "die_area_um2"
min = 5712100
max = 5712100
