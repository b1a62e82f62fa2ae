# after the tree: the clock structure of flow/clock_tree_finish.tcl, then timing repair with port budgets counted
# from the mean clock arrival; reads and writes the clock tree database
source $::env(FLOW_SCRIPTS)/clock_tree_finish.tcl

# Setup reads about 0.6 ns worse on global-route parasitics than on placement estimates (run P23: 0.000 ns after
# the tree, -0.994 ns at global route, where repair is slow), so the tree stage repairs setup with 0.3 ns to spare.
source $::env(FLOW_SCRIPTS)/free_store_buffers.tcl
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper
detailed_placement
check_placement -verbose
