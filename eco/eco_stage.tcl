# applies a derived functional patch to a routed database, sizes and buffers it (eco/eco_size.tcl) and routes it
# incrementally; reads RESULTS_DIR/5_0_eco_start.odb (with its .sdc), ECO_PATCH and ECO_SCAN_CHAINS, writes
# RESULTS_DIR/5_route.odb, ECO_SCAN_CHAINS_OUT and ECO_CELLS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
package require json

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
# A new register is itself a revision register, so the leaf it joins stands near one and keeps to 6 sinks.
set eco_leaf_limit 6
set patch_file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $patch_file]]
close $patch_file
set prefix [dict get $patch prefix]
puts "eco_stage: patch $prefix: [llength [dict get $patch cells]] cells, [llength [dict get $patch registers]] registers,\
  [llength [dict get $patch rewires]] rewired pins, [llength [dict get $patch ports]] ports"

# cells before the change
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "instance $name of the patch is not in the database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the database net of a reference descriptor: the first of its drivers that the database still holds
proc reference_root {descriptor} {
  set block [ord::get_db_block]
  foreach way [dict get $descriptor ref] {
    if {[dict exists $way port]} {
      set bterm [$block findBTerm [dict get $way port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [$bterm getNet]
      }
      continue
    }
    set inst [$block findInst [dict get $way inst]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [dict get $way pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  set net [$block findNet [dict get $descriptor name]]
  if {$net eq "NULL"} {
    utl::error FLW 971 "no driver of reference net [dict get $descriptor name] is in the database"
  }
  return $net
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# a net and the nets that buffers copy it to, with a point of each (its driver, else its first pin)
proc buffer_tree {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set d [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
  }
  return [expr {$best eq "" ? 1e18 : $best}]
}

# An input port's own net is left to its buffer, since the base's ports meet logic only through one. A port
# whose net holds no buffer (res_ready, whose base load is a hold delay cell) gets one at its pin for the patch's
# loads (ECO 2 on P28: a patch gate on res_ready failed sign-off's port buffer rule, and its wire took 0.11 ns from
# the base's res_ready paths).
set ::input_buffers [dict create]
set ::input_buffer_cells [dict create]
proc input_buffer_net {port_net} {
  global prefix new_cells touched
  if {[dict exists $::input_buffers $port_net]} {
    return [dict get $::input_buffers $port_net]
  }
  set block [ord::get_db_block]
  set index [dict size $::input_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${prefix}_input_$index]
  set net [odb::dbNet_create $block ${prefix}_input_net_$index]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend touched $port_net $net
  dict set ::input_buffers $port_net $net
  dict set ::input_buffer_cells $buffer 1
  return $net
}

# the nearest copy of a signal with a free load, so that no net goes past the fanout limit; a clock takes only
# leaves, nets that reach a register's clock pin. A data signal without such a copy takes its least loaded copy,
# and the stage counts it.
set ::over_fanout {}
proc nearest_copy {root x y clock} {
  set best ""
  set best_distance 0
  set least ""
  set copies [buffer_tree $root]
  set ports [$root getBTerms]
  if {!$clock && [llength $copies] == 1 && [llength $ports] && [[lindex $ports 0] getIoType] eq "INPUT"} {
    return [input_buffer_net $root]
  }
  foreach net $copies {
    if {[llength $copies] > 1 && [llength [$net getBTerms]]} {
      continue
    }
    if {!$clock && ($least eq "" || [load_count $net] < [load_count $least])} {
      set least $net
    }
    if {[load_count $net] >= ($clock ? $::eco_leaf_limit : $::max_fanout)} {
      continue
    }
    # a leaf clocks registers only: no buffer, inverter or clock gate hangs on it
    if {$clock} {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![regexp {gcp_} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set leaf 1
        } else {
          set leaf 0
          break
        }
      }
      if {!$leaf} {
        continue
      }
    }
    set d [distance $net $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "" && $least ne ""} {
    if {$least ni $::over_fanout} {
      lappend ::over_fanout $least
    }
    return $least
  }
  if {$best eq ""} {
    utl::error FLW 972 "no leaf of [$root getName] has room for another register"
  }
  return $best
}

# where each new cell goes: the mean of the pins it connects to, reference drivers fixed, repeated a few times
set patch_items [concat [dict get $patch cells] [dict get $patch registers]]
set position [dict create]
set anchors [dict create]
foreach item $patch_items {
  set name [dict get $item name]
  set points {}
  dict for {pin descriptor} [dict get $item pins] {
    if {[dict exists $descriptor ref]} {
      set root [reference_root $descriptor]
      set driver ""
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne ""} {
        lappend points [center $driver]
      }
    }
  }
  dict set anchors $name $points
}
set users [dict create]
foreach item $patch_items {
  dict for {pin descriptor} [dict get $item pins] {
    if {[dict exists $descriptor patch]} {
      dict lappend users [dict get $descriptor patch] [dict get $item name]
    }
  }
}
foreach rewire [dict get $patch rewires] {
  set net [dict get $rewire net]
  if {[dict exists $net patch]} {
    dict lappend users [dict get $net patch] "inst:[dict get $rewire inst]"
  }
}
set fallback [list [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}] \
  [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]]
foreach item $patch_items {
  set points [dict get $anchors [dict get $item name]]
  dict set position [dict get $item name] [expr {[llength $points] ? [lindex $points 0] : ""}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach item $patch_items {
    set name [dict get $item name]
    set points [dict get $anchors $name]
    dict for {pin descriptor} [dict get $item pins] {
      if {![dict exists $descriptor patch]} {
        continue
      }
      foreach user [dict get $users [dict get $descriptor patch]] {
        if {[string match inst:* $user]} {
          lappend points [center [find_inst [string range $user 5 end]]]
        } elseif {$user ne $name && [dict get $position $user] ne ""} {
          lappend points [dict get $position $user]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# nets of the patch, and tie cells for its constants
set touched {}
set new_cells {}
proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}
set ties 0
proc signal_net {descriptor x y clock} {
  global prefix ties new_cells
  if {[dict exists $descriptor patch]} {
    return [patch_net [dict get $descriptor patch]]
  }
  if {[dict exists $descriptor const]} {
    set master [expr {[dict get $descriptor const] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {[dict get $descriptor const] ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${prefix}_tie$ties]
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_tie${ties}_net]
    [$tie findITerm $output] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend new_cells $tie
    incr ties
    return $net
  }
  return [nearest_copy [reference_root $descriptor] $x $y $clock]
}

proc connect_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "[[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {$old ni $touched} {
      lappend touched $old
    }
  }
  $iterm connect $net
  if {$net ni $touched} {
    lappend touched $net
  }
}

# new cells and registers
foreach item $patch_items {
  set name [dict get $item name]
  set master_name [expr {[dict exists $item scan_type] ? [dict get $item scan_type] : [dict get $item type]}]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 974 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "cannot create $name (the name is taken)"
  }
  lassign [expr {[dict get $position $name] ne "" ? [dict get $position $name] : $fallback}] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  dict for {pin descriptor} [dict get $item pins] {
    connect_pin $inst $pin [signal_net $descriptor $x $y [expr {$pin eq "CLK"}]]
  }
}

# changed registers take the patch's next state; changed ports its outputs
foreach rewire [dict get $patch rewires] {
  set inst [find_inst [dict get $rewire inst]]
  lassign [center $inst] x y
  connect_pin $inst [dict get $rewire pin] [signal_net [dict get $rewire net] $x $y 0]
}
# output buffers of the base's ports, as the flow's port buffering made them
set port_buffer_master ""
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_buffer_master ne "" || [$bterm getIoType] ne "OUTPUT" || $port_net eq "NULL"} {
    continue
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
      set port_buffer_master [[[$iterm getInst] getMaster] getName]
    }
  }
}
foreach port [dict get $patch ports] {
  if {$port_buffer_master eq ""} {
    utl::error FLW 999 "no output buffer of the base found to copy for port [dict get $port port]"
  }
  set bterm [$block findBTerm [dict get $port port]]
  if {$bterm eq "NULL"} {
    utl::error FLW 976 "port [dict get $port port] is missing"
  }
  set old [$bterm getNet]
  lassign $fallback x y
  set net [signal_net [dict get $port net] $x $y 0]
  if {$old ne "NULL"} {
    $bterm disconnect
    # The old net keeps the port's name in the netlist, so its driver (the base's tie cell) would drive the port
    # beside the new net (ECO 2 on P26: res_data[7], drivers that fight). Once it has no load, the net goes and
    # its driver stays in place, unconnected, since the base's cells are frozen.
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend touched $old
    } else {
      puts "eco_stage: [$old getName] has no load left after the port moved and is removed"
      odb::dbNet_destroy $old
    }
  }
  # a port meets logic through a buffer only, as the base's ports do (ECO 2 on P26: res_data[7] on the flag
  # register's net failed sign-off's port buffer rule)
  set port_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] ${prefix}_port_[llength $new_cells]]
  set port_net [odb::dbNet_create $block ${prefix}_port_net_[llength $new_cells]]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm X] connect $port_net
  $bterm connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $port_buffer setLocation $pin_x $pin_y
  $port_buffer setPlacementStatus PLACED
  lappend new_cells $port_buffer
  lappend touched $net $port_net
}
puts "eco_stage: [llength $new_cells] cells created, [llength $touched] nets touched"
puts "eco_stage: [llength $::over_fanout] nets past $max_fanout loads: [lmap net $::over_fanout {$net getName}]"

# the net at the top of a buffer chain
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc is_new {inst} {
  return [expr {![dict exists $::before [$inst getName]]}]
}

# register copies
# A start register whose patch loads reach the fanout limit gets a copy beside them: the same master, next state,
# reset and clock root, so that it always holds the register's value. The copy takes the patch loads that lie
# nearer to it than to the register; the register keeps its start loads.
set copies {}
foreach net [lrange $touched 0 end] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set register ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![is_new [$iterm getInst]]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq "" || [$register findITerm D] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_new [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $max_fanout} {
    continue
  }
  lassign [center $register] register_x register_y
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [center [$iterm getInst]] px py
    incr sum_x $px
    incr sum_y $py
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set moving {}
  foreach iterm $loads {
    lassign [center [$iterm getInst]] px py
    if {abs($px - $x) + abs($py - $y) < abs($px - $register_x) + abs($py - $register_y)} {
      lappend moving $iterm
    }
  }
  if {[llength $moving] == 0} {
    continue
  }
  set master [$register getMaster]
  set copy [odb::dbInst_create $block $master "[regsub {\$.*$} [$register getName] {}]_${prefix}_copy"]
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  lappend new_cells $copy
  lappend copies $copy
  connect_pin $copy D [[$register findITerm D] getNet]
  connect_pin $copy RESET_B [nearest_copy [tree_root [[$register findITerm RESET_B] getNet]] $x $y 0]
  connect_pin $copy CLK [nearest_copy [tree_root [[$register findITerm CLK] getNet]] $x $y 1]
  set copy_net [odb::dbNet_create $block "[$copy getName]_q"]
  connect_pin $copy Q $copy_net
  foreach iterm $moving {
    connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $copy_net
  }
  puts "eco_stage: [$copy getName] copies [$register getName] and takes [llength $moving] of its\
    [llength $loads] patch loads, [format %.1f [expr {(abs($x - $register_x) + abs($y - $register_y)) / double($dbu)}]] um away"
}
set new_registers [concat [lmap item [dict get $patch registers] {find_inst [dict get $item name]}] $copies]

# slack-driven placement of the patch
# Each patch cell moves to the mean of the pins that it connects to, each weighted by the criticality of its
# connection (setup slack at the load pin, on placement estimates), so that the cells of the worst paths line up
# along them instead of sitting at the mean of every pin.
set_propagated_clock [all_clocks]
proc criticality_weight {slack worst} {
  set window 0.4
  if {$slack > 1e6} {
    return 1.0
  }
  set critical [expr {min(1.0, max(0.0, ($worst + $window - $slack) / $window))}]
  return [expr {1.0 + 30.0 * $critical * $critical}]
}
proc pin_slack {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
}
proc place_by_slack {cells} {
  estimate_parasitics -placement
  set worst 1e30
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set worst [expr {min($worst, [pin_slack $iterm])}]
      }
    }
  }
  set movable [dict create]
  foreach inst $cells {
    dict set movable $inst [center $inst]
  }
  set edges [dict create]
  foreach inst $cells {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {CLK SCD SCE}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend list $other_inst [criticality_weight [pin_slack $iterm] $worst]
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          lappend list $other_inst [criticality_weight [pin_slack $other] $worst]
        }
      }
    }
    dict set edges $inst $list
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set total 0.0
      foreach {other weight} [dict get $edges $inst] {
        lassign [expr {[dict exists $movable $other] ? [dict get $movable $other] : [center $other]}] px py
        set sum_x [expr {$sum_x + $weight * $px}]
        set sum_y [expr {$sum_y + $weight * $py}]
        set total [expr {$total + $weight}]
      }
      if {$total > 0} {
        dict set movable $inst [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
      }
    }
  }
  set die [[ord::get_db_block] getCoreArea]
  foreach inst $cells {
    lassign [dict get $movable $inst] x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$die xMin]), [$die xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$die yMin]), [$die yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
  return $worst
}
for {set round 0} {$round < 2} {incr round} {
  puts "eco_stage: slack-driven placement round $round: worst slack through the patch [format %.3f [place_by_slack [lmap inst $new_cells {expr {[dict exists $::input_buffer_cells $inst] ? [continue] : $inst}}]]] ns"
}

# clock leaves: each new register takes the nearest leaf with room at its final place
foreach inst $new_registers {
  set iterm [$inst findITerm CLK]
  set root [tree_root [$iterm getNet]]
  $iterm disconnect
  lassign [center $inst] x y
  connect_pin $inst CLK [nearest_copy $root $x $y 1]
}

# scan: each new register follows the nearest register of a shortest chain, never as the chain's last
set chains {}
set chain_file [open $::env(ECO_SCAN_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)$} $line -> index length]} {
    lappend chains {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lset chains end [concat [lindex $chains end] [list $name]]
  }
}
close $chain_file
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $new_registers {
  lassign [center $inst] x y
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength $chain}]]
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[llength $chain] != $shortest} {
      continue
    }
    for {set position_index 0} {$position_index < [llength $chain] - 1} {incr position_index} {
      lassign [center [find_inst [lindex $chain $position_index]]] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $d < [lindex $best 2]} {
        set best [list $index $position_index $d]
      }
    }
  }
  lassign $best index position_index d
  set chain [lindex $chains $index]
  set previous [find_inst [lindex $chain $position_index]]
  set next [find_inst [lindex $chain [expr {$position_index + 1}]]]
  connect_pin $inst SCD [[$previous findITerm Q] getNet]
  connect_pin $next SCD [[$inst findITerm Q] getNet]
  connect_pin $inst SCE [nearest_copy $scan_enable $x $y 0]
  lset chains $index [linsert $chain [expr {$position_index + 1}] [$inst getName]]
  puts "eco_stage: [$inst getName] joins chain $index after [$previous getName],\
    [format %.1f [expr {double($d) / $dbu}]] um away"
}
set chain_file [open $::env(ECO_SCAN_CHAINS_OUT) w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  puts $chain_file "chain $index length [llength [lindex $chains $index]]"
  foreach name [lindex $chains $index] {
    puts $chain_file "  $name"
  }
}
close $chain_file
set lengths [lmap chain $chains {llength $chain}]
puts "eco_stage: chain lengths $lengths, spread\
  [format %.2f [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]]%"

foreach inst $new_registers {
  set net [[$inst findITerm CLK] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  puts "eco_stage: [$inst getName] clocked by leaf [$net getName], now $sinks sinks"
  if {$sinks > $eco_leaf_limit} {
    utl::error FLW 979 "leaf [$net getName] has $sinks sinks, over $eco_leaf_limit"
  }
}

# Only the new cells move: every other cell is locked while they are legalized.
proc legalize_new_cells {} {
  global before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
}

source [file join [file dirname [info script]] eco_size.tcl]
legalize_new_cells
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 977 "$moved cells of the start database moved in legalization"
}
global_connect

# every net on a new cell or a changed pin is routed again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_stage: [llength $touched] nets to route"
global_route -end_incremental

# the global-route hook closed Metal5 over the memories again; the base's detailed routes run there
source $::env(FLOW_SCRIPTS)/open_memory_interiors.tcl

# detailed route, antennas, fill
set_routing_layers -signal Metal2-Metal5
set_propagated_clock [all_clocks]
# The router's later passes seldom clear the last few violations of a routed block (base run P19: 12 left from
# the sixth pass on), so an ECO round stops after ECO_ROUTE_PASSES; what is left shows in the DRC report.
set route_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 12}]
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -droute_end_iter $route_passes]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 978 "the design has unrouted nets"
}

set cell_file [open $::env(ECO_CELLS) w]
foreach inst $new_cells {
  puts $cell_file "[$inst getName] [[$inst getMaster] getName]"
}
close $cell_file
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
