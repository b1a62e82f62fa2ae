# repair on the routed database: electrical and timing repair on extracted parasitics, and a reroute of every
# touched net and of the nets that the first route left shorted; reads 5_3_fillcell.odb, its extracted parasitics and 5_route_drc.rpt, writes 5_4_route_repair.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set db [ord::get_db]

# violations of the first route
# Each entry of the report is a type line, a sources line and a box line. Any other line stops the stage.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations {}
set kind ""
set sources {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*$} $line]} {
    continue
  } elseif {[regexp {^violation type: (.+)$} $line -> kind]} {
    set sources {}
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> names]} {
    set sources [regexp -all -inline {\S+} $names]
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $line -> x1 y1 x2 y2 layer]} {
    lappend violations [list $kind $sources $x1 $y1 $x2 $y2 $layer]
  } else {
    utl::error FLW 960 "unparsed line in 5_route_drc.rpt: $line"
  }
}
close $report
puts "route_repair: [llength $violations] violations in the first route"

set shorted {}
foreach violation $violations {
  foreach source [lindex $violation 1] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    # hierarchical names: the report escapes their brackets, the database may not
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map [list "\\" ""] $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 961 "net $name of the report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND} && $net ni $shorted} {
      lappend shorted $net
    }
  }
}
puts "route_repair: [llength $shorted] signal nets in violations: [lmap net $shorted {$net getName}]"

# extracted parasitics, from route_extract.tcl
read_spef -corner slow $::env(RESULTS_DIR)/5_4_route_repair_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_route_repair_fast.spef
# Nets that the repair creates or changes take placement estimates. Without a source they get wire-load parasitics
# (EST-0027), and run P19 then buffered the reset tree with sg13g2_buf_1 on 0.24 pF.
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_tns

# cells before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Metal5 over the SRAMs with violations
# The shorts lie where a wire over an SRAM comes down to a pin and crosses the macro grid's first Metal5 strap.
# While the touched nets are routed globally, Metal5 is blocked over each such SRAM beyond that strap, so that
# their guides reach the pins from the channel or over the band between the pin edge and the strap. The
# detailed router does not see the blockage, which would stand on the wires that cross the SRAM.
set metal5 [$tech findLayer Metal5]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macros {}
foreach violation $violations {
  lassign $violation kind sources x1 y1 x2 y2 layer
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  foreach inst $srams {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] && $inst ni $macros} {
      lappend macros $inst
    }
  }
}
set obstructions {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$pins_down ? [$box yMin] : [$box yMax]}]
  set nearest ""
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $metal5 || [$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} {
          continue
        }
        if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
          continue
        }
        set near [expr {$pins_down ? [$wire yMin] : [$wire yMax]}]
        if {$nearest eq "" || abs($near - $edge) < abs($nearest - $edge)} {
          set nearest $near
        }
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 962 "no Metal5 strap over [$inst getName]"
  }
  if {$pins_down} {
    lappend obstructions [odb::dbObstruction_create $block $metal5 [$box xMin] $nearest [$box xMax] [$box yMax]]
  } else {
    lappend obstructions [odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] $nearest]
  }
  puts "route_repair: Metal5 blocked over [$inst getName] beyond its first strap (y [expr {double($nearest) / $dbu}] um)"
}
global_route -start_incremental

# drivers over their capacitance limit on the extracted wires
# repair_design finds them (run P23: u_store/_47_/Y on 330 fF, 300 allowed), but it estimates a net again from
# placement once it changes it, finds the shorter estimate within the limit and leaves the driver as it was. Each
# such driver is sized up to the next strength of its cell, whose limit is twice as high.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
set upsized {}
foreach line [split $capacitance_report "\n"] {
  if {[regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)/[^/\s]+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    utl::error FLW 963 "unparsed line in the capacitance report: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 965 "instance $name of the capacitance report is not in the database"
  }
  if {$inst in $upsized} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_(\d+)$} $master -> cell strength]} {
    utl::error FLW 964 "no stronger cell for $name ($master)"
  }
  set stronger ""
  foreach size {2 4 8 16} {
    if {$size > $strength && [$db findMaster ${cell}_$size] ne "NULL"} {
      set stronger ${cell}_$size
      break
    }
  }
  if {$stronger eq ""} {
    utl::error FLW 964 "no stronger cell for $name ($master)"
  }
  if {[replace_cell $name $stronger] != 1} {
    utl::error FLW 966 "$name could not take $stronger"
  }
  lappend upsized $inst
  puts "route_repair: $name from $master to $stronger for its extracted load"
}
puts "route_repair: [llength $upsized] drivers sized up for their extracted load"

# electrical and timing repair
# Parasitics of the nets that the repair changes come from the incremental global route.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_tns

# legalization of the touched cells, reroute, antennas and fill
set reroute $shorted
set route_stem 5_4_route_repair
source $::env(FLOW_SCRIPTS)/reroute_touched.tcl
orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
