# global routing
# The last overflow, at channel 0's mouth, still falls after 30 iterations (31 in run P13).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl

# antennas, fill and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill_cells.tcl
# global routing has TopMetal1 in its range, with no capacity (global_route_layers.tcl); the detailed router
# gets the signal layers by name
export DETAILED_ROUTE_ARGS = -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 -drc_report_iter_step 5
