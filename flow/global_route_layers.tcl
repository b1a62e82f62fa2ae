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

# memory interiors
# Over a memory only Metal5 has tracks, and its upright layers none, so a wire that runs over a memory on Metal5
# can never turn to a pin there: run P21 left 38 units of overflow on such turns, one gcell row inside the pin
# edges of banks 2 to 5. Global routing gets no Metal5 over each memory beyond the gcell row that holds its pins,
# so every pin is reached from its channel or along that row. The global router's gcells are 15 Metal2 pitches
# (7.2 um) from the die's origin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {15 * 0.48 * $dbu}]
set pin_depth [expr {round(0.13 * $dbu)}]
set interiors 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MY}} {
    set pin_row [expr {int(floor(double([$box yMin] + $pin_depth) / $gcell))}]
    set region [list [$box xMin] [expr {round(($pin_row + 1) * $gcell)}] [$box xMax] [$box yMax]]
  } else {
    set pin_row [expr {int(floor(double([$box yMax] - $pin_depth) / $gcell))}]
    set region [list [$box xMin] [$box yMin] [$box xMax] [expr {round($pin_row * $gcell)}]]
  }
  set_global_routing_region_adjustment [lmap value $region {expr {double($value) / $dbu}}] -layer Metal5 -adjustment 1.0
  incr interiors
}
puts "global_route_layers: Metal5 closed over $interiors memory interiors"

# store channel mouths
# The last 60 um of each store channel carries the mouth buffers' and feeds' east-west wires, and run P21 overflowed
# there by one track on 10 gcells. The reserve on Metal3 and Metal5 is halved in that stretch.
set banks [lsort -real -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" ? [list $inst [[$inst getBBox] yMin]] : [continue]}
}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set lower [[lindex $banks [expr {2 * $pair}] 0] getBBox]
  set upper [[lindex $banks [expr {2 * $pair + 1}] 0] getBBox]
  set mouth [list [expr {double([$lower xMax]) / $dbu - 60.0}] [expr {double([$lower yMax]) / $dbu}] \
    [expr {double([$lower xMax]) / $dbu}] [expr {double([$upper yMin]) / $dbu}]]
  set_global_routing_region_adjustment $mouth -layer Metal3 -adjustment 0.15
  set_global_routing_region_adjustment $mouth -layer Metal5 -adjustment 0.05
}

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
