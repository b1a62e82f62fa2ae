# clock tree: the kit's fanout limit of 8 binds clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# routing settings that leave the clock tree as it is
include $(FLOW_SCRIPTS)/routing.mk
