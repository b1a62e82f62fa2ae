# links every scan flop into eight chains ordered by placement, between the scan_in and scan_out ports;
# reads the global placement without pins, writes the stitched database and RESULTS_DIR/scan_chains.txt
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set chain_count 8
set band_height 20.0

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [floorplan::block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A chain must not end on a synchronizer flop, so that the scan output never hangs on a first stage,
# nor on a flop whose output is already a port. Nor does it end in the register port's clk_csr front end:
# scan_out is timed on clk_core in functional mode, and sign-off's crossing check failed run P23 on scan_out[7]
# behind u_csr.u_front.held_wdata.
proc can_end_chain {inst} {
  if {[regexp {(^|\.)u_sync(\.|$)|sync_q|^u_csr\.u_front\.} [floorplan::plain_name $inst]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc port_net {name} {
  set bterm [[floorplan::block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [floorplan::block] $name]
    $bterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [floorplan::to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [floorplan::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# boustrophedon through bands of band_height, upward or downward, alternating direction in x
proc serpentine {points upward band_height} {
  set banded {}
  foreach point $points {
    lassign $point x y inst
    set band [expr {int(floor($y / $band_height))}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend banded [list $band $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {lindex $entry 2}]
}

# chain order: eight strips of equal flop count by x; each runs up its west half and down its east half,
# so that both ends lie by the south edge where the scan pins go
set points {}
foreach inst [[floorplan::block] getInsts] {
  if {[is_scan_flop $inst]} {
    lappend points [list {*}[center $inst] $inst]
  }
}
set total [llength $points]
if {$total < $chain_count} {
  utl::error FLW 911 "only $total scan flops"
}
set points [lsort -real -index 0 $points]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $points $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1 $band_height] \
    [serpentine [lrange $strip $half end] 0 $band_height]]

  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && ![can_end_chain [lindex $order $tail]]} {
    incr tail -1
  }
  if {$tail < 0} {
    utl::error FLW 912 "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  lappend chains $order
}

# links
set scan_enable [port_net scan_en]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # scan_out stands in the netlist tied low; move it from its tie cell to the chain's last flop
  set port [[floorplan::block] findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 913 "port scan_out\[$chain\] is missing"
  }
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers [llength [lsearch -all [lmap iterm [$tie_net getITerms] {$iterm isInputSignal}] 1]]
    if {$readers == 0} {
      set drivers [lmap iterm [$tie_net getITerms] {$iterm getInst}]
      odb::dbNet_destroy $tie_net
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
    }
  }
  $port connect $previous

  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

set lengths [lmap order $chains {llength $order}]
utl::info FLW 914 "stitched $total scan flops into $chain_count chains of [join $lengths { }]"
