# global routing
# With the memory grids' straps 12 um clear of the pin edges, global routing must end without overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
# repair on global-route parasitics, so that detailed routing starts with timing nearly met
export SKIP_INCREMENTAL_REPAIR = 0

# antennas, fill and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill_cells.tcl
# fill_cells.tcl sets the routing layers back to Metal2 to Metal5 for the detailed router, which takes them from
# the database
