include = "signoff/senna_doa.limits.toml"
name = "senna_doa_eco"
design = "eco/design.json"
# 71,000 cells on a 2.39 mm die: every tool gets three times its usual time
patience = 3

# the base's results and the revision's (ORFS variant eco: base plus ECO 1 plus ECO 2)
[vars]
base = "build/flow/orfs/results/ihp-sg13g2/senna_doa/base"
eco = "build/flow/orfs/results/ihp-sg13g2/senna_doa/eco"

# the kit's extra rules are left out, as for the base (signoff/senna_doa.toml)
[decks]
extra_rules = false

# Power and drop are taken over the workload run's loaded span, from its first snapshot beat to its last result.
# The table load through the register port before the first beat is left out, since it is not full-load activity.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the update path's two-cycle paths (eco/update_path.sdc) exist in this revision only
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/update_path.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The revision starts from the base's routed database. Pins, macros, every placed cell, the supply grid's TopMetal1
# straps with their TopVia1 vias, and the clock tree stay as they are. The patches only add cells (eco1_*, eco2_*),
# which no kept item forbids. A layer here is compared wire by wire, so the grid's Metal1 rails, its via stacks and
# the memories' Metal5 straps, which share their layers with the patches' signal wires, cannot be held here:
# make eco-supply-grid compares every supply shape and via on every layer, and the supply pins, with the base's
# (76,611 shapes, none added or removed, on run E4).
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_result/unconverged_q*", "u_csr/unconverged_q*"]
reason = "the convergence flag (ECO 2) adds the result flag and the sticky status register, which join existing clock-tree leaves of their own gate or root with fewer than 6 sinks; no clock buffer is added, and the step limit (ECO 1) adds no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops before the supply grid and are stitched into 8 chains after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift; the tester holds rst_n inactive while chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin; asserts asynchronously, released through u_reset_core and u_reset_csr, then in the core domain through one u_release_* register for each unit, all fed by u_reset_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_front.request", "u_csr.acknowledge_q"]
reason = "register-port handshake: the request enters clk_core through u_csr.u_request_sync, the acknowledge returns to clk_csr through u_csr.u_front.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_front.held_write", "u_csr.u_front.held_addr", "u_csr.u_front.held_wdata"]
reason = "held by the clk_csr front end from the request until the acknowledge; clk_core takes them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data_q"]
reason = "read data held in clk_core while the acknowledge is high; the front end captures it through a clock gate enabled from the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["res_data[6]", "res_data[5]", "res_data[4]", "res_data[3]"]
reason = "result bits 6:3 are reserved and 0; bit 7 is the convergence flag in this revision"

[[allow]]
what = "unread_input"
names = ["snap_desc[1]", "snap_desc[0]", "snap_desc[19]", "snap_desc[18]", "snap_desc[17]", "snap_desc[16]", "snap_desc[15]", "snap_desc[14]", "snap_desc[13]", "snap_desc[12]", "snap_desc[11]", "snap_desc[10]"]
reason = "descriptor bits 1:0 are reserved and bits 19:10 carry the range bin, which the block does not use"
