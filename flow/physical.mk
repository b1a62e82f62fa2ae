# floorplan: outline from the scan-mapped synthesis area, written by flow/outline.py
-include $(FLOW_BUILD)/outline.mk
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_notch.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/channel_rail_vias.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/store_feed.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_prep.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# timing repair
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100
# 10% below the Liberty and SDC limits, since sign-off's extraction reads longer nets than the estimates
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# routing: signals on Metal2 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree, routing and fill: a file of their own, so that changing them keeps the placed database
include $(FLOW_SCRIPTS)/closure.mk
