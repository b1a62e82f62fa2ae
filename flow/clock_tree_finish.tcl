# after the tree (sourced by POST_CTS_TCL): nets over the fanout limit split, far registers buffered, leaves near
# the revision registers split, the tree builder's delay buffers out, buffers left in the store column moved to
# their loads, far-fed leaves moved to nearer parents, branches balanced by timing, SRAM taps hung on the tree,
# early leaves padded; timing repair follows in flow/cts_repair.tcl; reads and writes the clock tree database
source $::env(FLOW_SCRIPTS)/clock_fanout_split.tcl
source $::env(FLOW_SCRIPTS)/clock_far_sinks.tcl
source $::env(FLOW_SCRIPTS)/clock_eco_leaves.tcl
source $::env(FLOW_SCRIPTS)/clock_delay_strip.tcl
source $::env(FLOW_SCRIPTS)/clock_column_return.tcl
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_leaf_rehang.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_tree_balance.tcl
source $::env(FLOW_SCRIPTS)/clock_sram_hang.tcl
# A second pass pads the leaves that the first left early: a leaf moved by flow/clock_leaf_rehang.tcl came out
# 0.27 ns early after one (run P27's first tree).
balance_leaves [ord::get_db_block]
balance_leaves [ord::get_db_block]
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk_core
