# routing range
# The router blocks a layer over a macro when the layers on both sides of it are blocked there, and it counts a
# layer outside the routing range as blocked. With Metal5 on top of the range and the SRAMs obstructing Metal4,
# Metal5 over every SRAM would lose all its tracks, although the abstracts leave it free. TopMetal1 joins the range
# with no capacity, so it carries no signal and Metal5 keeps its tracks over the SRAMs.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Global routing keeps part of every layer free for the detailed router. Metal2 carries most pin access and keeps
# more in reserve; the store channels are short of east-west tracks on Metal3 and Metal5 (run P12).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# store feed and mouth buffers
# Repair on global-route parameters stops on a net whose load is a dont-touch buffer (RSZ-3006), so the buffers
# lose that mark here. Every repair_timing of the stage skips buffer removal instead, which keeps them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(store_feed|store_mouth)_} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
if {[info commands repair_timing_all_moves] eq ""} {
  rename repair_timing repair_timing_all_moves
  proc repair_timing {args} {
    repair_timing_all_moves -skip_buffer_removal {*}$args
  }
}

# antenna repair
# Jumpers would move wires up onto TopMetal1, which has no capacity here, and the incremental route then stops
# (GRT-0232, run P16). Antennas are repaired with diodes only.
if {[info commands repair_antennas_all_kinds] eq ""} {
  rename repair_antennas repair_antennas_all_kinds
  proc repair_antennas {args} {
    repair_antennas_all_kinds -diode_only -allow_congestion {*}$args
  }
}
