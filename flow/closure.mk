# clock tree
# The tree is designed from the data flow: gates moved to their registers, SRAM clock pins and the store channels'
# free registers on taps of their own before the tree (flow/clock_tree_prepare.tcl), then leaves split, branches
# balanced by timing and the SRAM taps hung 0.8 ns ahead (flow/clock_tree_finish.tcl, from flow/cts_repair.tcl).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_prepare.tcl
# CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so the kit's fanout limit of 8 is repeated here: leaves
# of 6 in 100 um, clock gates clustered 8 in 200 um, buffers 200 um apart. The tree builder keeps its buffers off
# the macros without -obstruction_aware, which this OpenROAD reports obsolete (CTS-0128).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 6 -sink_clustering_max_diameter 100 -macro_clustering_size 8 -macro_clustering_max_diameter 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# routing settings that leave the clock tree as it is
include $(FLOW_SCRIPTS)/routing.mk
