# the last setup violations, sized away on the extracted parasitics of the repaired route: on each path within 0.05
# ns of failing, one driver a round takes a stronger cell of its family, until no change helps; the resized cells
# are then legalized and their nets routed again. On a functional ECO's database only the cells that
# ROUTE_ECO_CELLS lists (the ECO stage's own) may change, since every other cell is frozen. Reads ROUTE_ECO_FROM
# with ROUTE_ECO_SDC (5_1_grt.sdc when unset) and the parasitics ROUTE_ECO_STEM_slow.spef and
# ROUTE_ECO_STEM_fast.spef extracted from it, writes ROUTE_ECO_STEM.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_FROM) [expr {[info exists ::env(ROUTE_ECO_SDC)] ? $::env(ROUTE_ECO_SDC) : "5_1_grt.sdc"}]
set stem $::env(ROUTE_ECO_STEM)

set allowed {}
if {[info exists ::env(ROUTE_ECO_CELLS)]} {
  set cell_file [open $::env(ROUTE_ECO_CELLS)]
  while {[gets $cell_file line] >= 0} {
    if {[regexp {^(\S+) \S+$} $line -> name]} {
      dict set allowed $name 1
    } elseif {$line ne ""} {
      utl::error FLW 996 "unparsed line in $::env(ROUTE_ECO_CELLS): $line"
    }
  }
  close $cell_file
  if {![dict size $allowed]} {
    utl::error FLW 997 "$::env(ROUTE_ECO_CELLS) lists no cell"
  }
  utl::info FLW 998 "route_eco: only the [dict size $allowed] cells of $::env(ROUTE_ECO_CELLS) may change"
}
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]

# Resizing keeps a net's extracted parasitics and changes only its pin capacitance, so no net is estimated here.
read_spef -corner slow $::env(RESULTS_DIR)/${stem}_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/${stem}_fast.spef
report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# the stronger cells of a driver's family, weakest first
proc stronger_cells {master} {
  if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> cell strength]} {
    return {}
  }
  set cells {}
  foreach size {2 4 8 16} {
    if {$size > $strength && [[ord::get_db] findMaster ${cell}_$size] ne "NULL"} {
      lappend cells ${cell}_$size
    }
  }
  return $cells
}

# sizing rounds
# The rounds run 0.05 ns inside the setup target, since the reroute of the resized cells moves the slack a little
# (an added clock uncertainty, taken out again after them). On each failing path the drivers are tried from the
# slowest output transition down, each at its stronger cells from the weakest, and the first change that lowers
# the total negative slack (or, with none left, raises the worst slack) keeps it. Sizing one driver up loads the
# one before it: without that test, the worst slack went from -0.029 to -0.058 ns over nine rounds on run P26's
# database. A change that takes hold at fast below zero is undone too.
set margin 0.05
set_clock_uncertainty -setup [expr {0.22 + $margin}] [all_clocks]
set resized {}
set tried [dict create]
proc setup_figures {} {
  return [list [sta::total_negative_slack -max] [sta::worst_slack -max] [sta::worst_slack -min]]
}
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $ends]} {
    break
  }
  # the path objects lapse once a cell changes, so every path's candidates are listed first
  set lists {}
  foreach end $ends {
    set candidates {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict size $allowed] && ![dict exists $allowed $name]} {
        continue
      }
      set master [get_name [[$pin instance] cell]]
      set slew [get_property $pin slew_max]
      foreach stronger [stronger_cells $master] {
        if {![dict exists $tried "$name $stronger"]} {
          lappend candidates [list $slew $name $master $stronger]
        }
      }
    }
    lappend lists [lsort -real -decreasing -index 0 $candidates]
  }
  set count [llength $ends]
  set kept 0
  foreach candidates $lists {
    foreach candidate $candidates {
      lassign $candidate slew name master stronger
      if {[dict exists $tried "$name $stronger"] || [get_name [[get_cells $name] cell]] ne $master} {
        continue
      }
      lassign [setup_figures] tns worst hold
      if {[replace_cell $name $stronger] != 1} {
        utl::error FLW 994 "$name could not take $stronger"
      }
      lassign [setup_figures] new_tns new_worst new_hold
      dict set tried "$name $stronger" 1
      set better [expr {$new_tns > $tns + 1e-5 || (abs($new_tns - $tns) <= 1e-5 && $new_worst > $worst + 1e-5)}]
      if {$better && $new_hold >= min($hold, 0.0)} {
        if {$name ni $resized} {
          lappend resized $name
        }
        incr kept
        break
      }
      if {[replace_cell $name $master] != 1} {
        utl::error FLW 994 "$name could not take $master back"
      }
    }
  }
  utl::info FLW 993 [format "route_eco: round %d, %d paths within %.2f ns, %d drivers sized up, worst slack %.3f ns" \
    $round $count $margin $kept [expr {[sta::worst_slack -max] + $margin}]]
  if {!$kept} {
    break
  }
}
set_clock_uncertainty -setup 0.22 [all_clocks]
utl::info FLW 995 "route_eco: [llength $resized] cells sized up"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# legalization of the resized cells, reroute, antennas and fill; with nothing resized, the fill goes back alone
if {[llength $resized]} {
  set reroute {}
  set obstructions {}
  set route_stem $stem
  source $::env(FLOW_SCRIPTS)/reroute_touched.tcl
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
