# before the tree (PRE_CTS_TCL): clock gates to their registers, SRAM clock pins onto their own taps, free
# registers in the store channels onto leaves at the mouths, then legalization of the moved and added cells;
# reads and writes the placed database
source $::env(FLOW_SCRIPTS)/clock_gate_place.tcl
source $::env(FLOW_SCRIPTS)/clock_sram_taps.tcl
source $::env(FLOW_SCRIPTS)/clock_channel_leaves.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
