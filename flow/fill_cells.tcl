# supply pins of dont-touch cells, which global_connect leaves alone
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set joined 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach {pin net} [list VDD $vdd VSS $vss] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      $iterm connect $net
      incr joined
    }
  }
}
puts "fill_cells: $joined supply pins of dont-touch cells connected"

# the signal layers again: global routing had TopMetal1 in its range (global_route_layers.tcl)
set_routing_layers -signal Metal2-Metal5
source $::env(FLOW_SCRIPTS)/open_memory_interiors.tcl
