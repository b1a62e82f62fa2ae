# after the tree: split leaves near the revision registers, the SRAM clock pins moved up the tree, clock buffers
# that reach out of a store channel moved to its mouth, the gather's gated branches and long or crowded clock nets
# mended, then timing
# repair with port budgets counted from the mean clock arrival; reads and writes the clock tree database
source $::env(FLOW_SCRIPTS)/clock_eco_leaves.tcl
global_connect
detailed_placement

source $::env(FLOW_SCRIPTS)/free_store_buffers.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_macro_branch.tcl
source $::env(FLOW_SCRIPTS)/clock_channel_mouth.tcl
source $::env(FLOW_SCRIPTS)/clock_branches.tcl
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk_core
repair_timing_helper
detailed_placement
check_placement -verbose
