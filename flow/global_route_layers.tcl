# routing range
# The router blocks a layer over a macro when the layers on both sides of it are blocked there, and it counts a
# layer outside the routing range as blocked. With Metal5 on top of the range and the SRAMs obstructing Metal4,
# Metal5 over every SRAM would lose all its tracks, although the abstracts leave it free. TopMetal1 joins the range
# with no capacity, so it carries no signal and Metal5 keeps its tracks over the SRAMs.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Global routing keeps part of every layer free for the detailed router. Metal2 carries most pin access and keeps
# more in reserve; the store channels are short of east-west tracks on Metal3 and Metal5 (run P12), and their
# mouths overflowed by one track on 10 gcells at a Metal3 reserve of 0.3 (run P21). A region adjustment cannot
# lower the reserve in the mouths alone: it underflows the capacity there (GRT-0113).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# memory interiors
# Over a memory only Metal5 has tracks, and its upright layers none, so a wire that runs over a memory on Metal5
# can never turn to a pin there: run P21 left 38 units of overflow on such turns, one gcell row inside the pin
# edges of banks 2 to 5. Global routing gets no Metal5 over each memory beyond the gcell row that holds its pins,
# so every pin is reached from its channel or along that row. The global router's gcells are 15 Metal2 pitches
# (7.2 um) from the die's origin. A region adjustment of the layer underflows on gcells that the straps have left
# without capacity (GRT-0113), so the interiors are obstructions, which open_memory_interiors.tcl removes before
# detailed routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set gcell [expr {15 * 0.48 * $dbu}]
set pin_depth [expr {round(0.13 * $dbu)}]
set interiors 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set closed 0
  foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    if {[$rect getTechLayer] eq $metal5 && [$rect xMin] >= [$box xMin] && [$rect xMax] <= [$box xMax]
        && [$rect yMin] >= [$box yMin] && [$rect yMax] <= [$box yMax]} {
      set closed 1
    }
  }
  if {$closed} {
    continue
  }
  if {[$inst getOrient] in {R0 MY}} {
    set pin_row [expr {int(floor(double([$box yMin] + $pin_depth) / $gcell))}]
    odb::dbObstruction_create $block $metal5 [$box xMin] [expr {round(($pin_row + 1) * $gcell)}] [$box xMax] [$box yMax]
  } else {
    set pin_row [expr {int(floor(double([$box yMax] - $pin_depth) / $gcell))}]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [expr {round($pin_row * $gcell)}]
  }
  incr interiors
}
puts "global_route_layers: Metal5 closed over $interiors memory interiors"

source $::env(FLOW_SCRIPTS)/free_store_buffers.tcl

# antenna repair
# Jumpers would move wires up onto TopMetal1, which has no capacity here, and the incremental route then stops
# (GRT-0232, run P16). Antennas are repaired with diodes only.
if {[info commands repair_antennas_all_kinds] eq ""} {
  rename repair_antennas repair_antennas_all_kinds
  proc repair_antennas {args} {
    repair_antennas_all_kinds -diode_only -allow_congestion {*}$args
  }
}
