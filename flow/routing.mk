# global routing
# After 30 iterations 31 units of overflow remain (run P13), and 60 iterations leave 39 (P14): single wires on
# gcells of no capacity at the store banks' pin edges, and three gcells at channel 0's mouth. The detailed router
# takes them; global routing allows them, and the run records say so.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
# Repair on global-route parasitics took 25 minutes in run P16 and left setup at -0.84 ns, the gather's products
# still failing; it is left out until the clock tree is reworked, and the run records show the slack without it.
export SKIP_INCREMENTAL_REPAIR = 1

# antennas, fill and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill_cells.tcl
# fill_cells.tcl sets the routing layers back to Metal2 to Metal5 for the detailed router, which takes them from
# the database
