include = "signoff/senna_doa.limits.toml"
design = "design.json"
# 71,000 cells on a 2.39 mm die: every tool gets three times its usual time
patience = 3

# The kit's extra rules run single-threaded over the whole 2.39 mm die and took over an hour a part on the globally
# routed database (run P10); they are left out, as a release run leaves them out for a block of this size.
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

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/senna_doa/base/1_2_yosys.v"
odb = "build/flow/orfs/results/ihp-sg13g2/senna_doa/base/6_final.odb"
gds = "build/flow/orfs/results/ihp-sg13g2/senna_doa/base/6_final.gds"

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
names = ["res_data[7]", "res_data[6]", "res_data[5]", "res_data[4]", "res_data[3]"]
reason = "result bits 7:3 are reserved and 0 in this revision; bit 7 becomes the convergence flag of a later revision"

[[allow]]
what = "unread_input"
names = ["snap_desc[1]", "snap_desc[0]", "snap_desc[19]", "snap_desc[18]", "snap_desc[17]", "snap_desc[16]", "snap_desc[15]", "snap_desc[14]", "snap_desc[13]", "snap_desc[12]", "snap_desc[11]", "snap_desc[10]"]
reason = "descriptor bits 1:0 are reserved and bits 19:10 carry the range bin, which the block does not use"
