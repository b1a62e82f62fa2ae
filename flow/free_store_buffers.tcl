# store feed and mouth buffers
# Repair stops on a net whose load is a dont-touch buffer (RSZ-3006 at global route, RSZ-3009 in hold repair after
# the tree, run P22), so the buffers lose that mark once they are placed. Every repair_timing of the stage skips
# buffer removal instead, which keeps them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(store_feed|store_mouth)_} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# rebuffer chains
# Setup repair strings sg13g2_buf_1 rebuffer cells one after another on the divider's remainder paths: run P23's
# tree stage left chains of 22 to 54 of them (5.4 ns on u_divider_a/remainder_q[3]), and repair at global route
# then stopped at -1.455 ns, since buffer removal is skipped. After each repair, every run of three or more
# single-load rebuffer cells is removed, and setup is repaired again without new buffers.
# A chain whose stages lie 50 um or more apart on average is a row of repeaters on a long wire, and stays. Note that
# global route's figure after a removal is an estimate of the merged net, which keeps every segment of the removed
# cells' nets (run P35: 134 fF on u_newton/u_accumulate/_3663_, 3.9 fF extracted after detailed routing).
# the rebuffer cell that is the only load of a rebuffer cell's output, if any
proc next_rebuffer {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "A" || ![string match *rebuffer* [[$load getInst] getName]]} {
    return ""
  }
  return [$load getInst]
}

# mean Manhattan distance in um between a chain's stages, from the driver of its first cell to the farthest load of
# its last
proc chain_spacing {chain} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm [[[[lindex $chain 0] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [$iterm getAvgXY]
    }
  }
  foreach inst $chain {
    set box [$inst getBBox]
    lappend points [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set reach 0
  set last [lindex $points end]
  foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set reach [expr {max($reach, abs($x - [lindex $last 1]) + abs($y - [lindex $last 2]))}]
      }
    }
  }
  set total $reach
  set stages 1
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    if {[lindex $from 0] && [lindex $to 0]} {
      set total [expr {$total + abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
      incr stages
    }
  }
  return [expr {double($total) / $dbu / $stages}]
}

proc rebuffer_chains {} {
  set spacing_limit_um 50.0
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set head 1
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match *rebuffer* [$driver getName]] && [next_rebuffer $driver] eq $inst} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {[set current [next_rebuffer $current]] ne ""} {
      lappend chain $current
    }
    if {[llength $chain] >= 3 && [chain_spacing $chain] < $spacing_limit_um} {
      lappend chained {*}[lmap member $chain {$member getName}]
    }
  }
  return $chained
}

if {[info commands repair_timing_all_moves] eq ""} {
  rename repair_timing repair_timing_all_moves
  proc repair_timing {args} {
    repair_timing_all_moves -skip_buffer_removal {*}$args
    set chained [rebuffer_chains]
    if {[llength $chained] == 0} {
      return
    }
    utl::info FLW 985 "rebuffer chains: [llength $chained] cells removed"
    # the timer's names of hierarchical instances differ from the database's
    remove_buffers {*}[lmap name $chained {sta::find_instance $name}]
    repair_timing_all_moves -skip_buffer_removal -skip_buffering {*}$args
  }
}
