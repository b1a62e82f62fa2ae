# the end of a repair on the routed database: touched cells legalized with every other cell locked, their nets
# and those in reroute routed again, the Metal5 obstructions removed, then antennas and fill; needs before (each
# cell's master, location and status ahead of the repair), reroute, obstructions, route_stem and an incremental
# global route started before the repair

# Only new and resized cells move: every other cell is locked while they are legalized.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
puts "$route_stem: [llength $touched] cells added or resized"

# nets to reroute: the shorted and rewired ones, and every net on a touched or moved cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $reroute} {
      lappend reroute $net
    }
  }
}
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$route_stem: [llength $reroute] nets to reroute"
global_route -end_incremental
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
source $::env(FLOW_SCRIPTS)/open_memory_interiors.tcl

# detailed route, antennas, fill
set_routing_layers -signal Metal2-Metal5
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/${route_stem}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/${route_stem}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 967 "the design has unrouted nets"
}
