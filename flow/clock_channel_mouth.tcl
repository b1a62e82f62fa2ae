# The clock tree is built on straight wires, which cross the store banks; routed, such a wire leaves its channel by
# the mouth and runs round, and its delay stays hidden until global routing (run P15: a 0.83 pF clock net, 1.2 ns
# in one buffer). A clock buffer within the column's width that drives a sink outside its own channel moves east of
# the mouth of the channel that holds it, or of the channel that most of its sinks lie in. Every clock wire between
# channels then runs in the gather strip, and every clock wire in a channel stays in it.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [floorplan::block]
set banks [floorplan::find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$}]
if {[llength $banks] != 8} {
  utl::error FLW 950 "expected 8 snapshot store banks, found [llength $banks]"
}
set ::column_east 0
foreach bank $banks {
  set ::column_east [expr {max($::column_east, [[$bank getBBox] xMax])}]
}
set ::channel_rows {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend ::channel_rows [list [[[lindex $banks [expr {2 * $pair}]] getBBox] yMax] \
    [[[lindex $banks [expr {2 * $pair + 1}]] getBBox] yMin]]
}

# region of a point: a channel's index, "column" elsewhere within the column's width, "open" east of it
proc ::clock_region {x y} {
  if {$x >= $::column_east} {
    return open
  }
  set index 0
  foreach rows $::channel_rows {
    lassign $rows y0 y1
    if {$y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return column
}

set moved 0
set row_pitch [floorplan::to_dbu 3.78]
foreach inst [$block getInsts] {
  if {![regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set own [clock_region $x $y]
  if {$own eq "open"} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set counts [dict create]
  set foreign 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    set region [clock_region $sink_x $sink_y]
    dict incr counts $region
    if {$region ne $own} {
      set foreign 1
    }
  }
  if {!$foreign} {
    continue
  }
  # the mouth of its own channel, else of the channel with most of its sinks
  set channel $own
  if {$channel eq "column"} {
    set best 0
    foreach index {0 1 2 3} {
      if {[dict exists $counts $index] && [dict get $counts $index] > $best} {
        set best [dict get $counts $index]
        set channel $index
      }
    }
    if {$channel eq "column"} {
      continue
    }
  }
  lassign [lindex $::channel_rows $channel] y0 y1
  set target_x [expr {$::column_east + [floorplan::to_dbu [expr {12.0 + 4.0 * ($moved % 4)}]]}]
  set target_y [expr {max($y0 + $row_pitch, min($y, $y1 - 2 * $row_pitch))}]
  $inst setLocation $target_x $target_y
  incr moved
}
utl::info FLW 951 "clock_channel_mouth: $moved clock buffers moved east of a store channel's mouth"
