# ahead of detailed placement: the store pairs' cells into their channels, then drivers beside the memory pins
source $::env(FLOW_SCRIPTS)/store_capture.tcl
source $::env(FLOW_SCRIPTS)/sram_pins.tcl
