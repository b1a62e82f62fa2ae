# after the tree: a leaf buffer fed over more than 400 um of wire, repeaters included, moves to the nearest earlier
# net of its own branch with room under the fanout limit of 8, and the repeaters left without loads come out. The
# tree builder fed the store-address leaves under the store column over 1,000 to 1,450 um from the register tree
# (run P26: clknet_leaf_3_clk_core_regs at 3.215 ns at slow, 0.23 ns after most leaves, and the launch of the
# u_gather/read path that missed setup); the branch passes that follow pad the moved leaves up to their target. Needs the SDC read and parasitics estimated; reads and writes the clock tree database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long [expr {400 * $dbu}]
set fanout_limit 8

proc ::rehang_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::rehang_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc ::rehang_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# a buffer of the tree builder whose loads are all register clock pins, besides the tree builder's dummy loads
# (cells whose output is left open, clkload57 on a store-address leaf in run P27)
proc ::rehang_is_leaf {inst} {
  if {![rehang_is_buffer $inst] || [string match clock_* [$inst getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    return 0
  }
  set registers 0
  foreach iterm [rehang_loads $output] {
    set load [$iterm getInst]
    if {[regexp {^sg13g2_s?df} [[$load getMaster] getName]]} {
      incr registers
      continue
    }
    set open 1
    foreach pin [$load getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      return 0
    }
  }
  return [expr {$registers > 0}]
}

# the first driver above a net that is not a buffer (a clock gate, the test clock mux) or the clock port
proc ::rehang_head {net} {
  while {1} {
    set driver [rehang_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![rehang_is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [$inst getName]
    }
  }
}

proc ::rehang_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# wire from a leaf up to the first driver that is not a repair repeater (wire*)
proc ::rehang_feed {leaf} {
  set length 0
  set inst $leaf
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [rehang_driver $net]
    if {$driver eq ""} {
      return $length
    }
    set above [$driver getInst]
    incr length [rehang_distance $inst $above]
    if {![regexp {^wire\d+$} [$above getName]]} {
      return $length
    }
    set inst $above
  }
}

set leaves [lmap inst [$block getInsts] {expr {[rehang_is_leaf $inst] ? $inst : [continue]}}]

# candidate parents by branch: clock nets driven by a buffer, with room, that feed only buffers and gates
set parents [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [rehang_driver $net]
  if {$driver eq "" || ![rehang_is_buffer [$driver getInst]]} {
    continue
  }
  set loads [rehang_loads $net]
  if {[llength $loads] >= $fanout_limit} {
    continue
  }
  set sinks 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} {
      set sinks 1
    }
  }
  if {!$sinks} {
    dict lappend parents [rehang_head $net] $net
  }
}

proc ::rehang_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# A parent whose clock arrives at least 0.10 ns before the leaf's input does takes it: the nearest such parent
# within 400 um, so that the leaf can only come out early, which the branch passes then pad.
set moved 0
set removed 0
set removed_nets {}
foreach leaf $leaves {
  set feed [rehang_feed $leaf]
  if {$feed <= $long} {
    continue
  }
  set old [[$leaf findITerm A] getNet]
  set head [rehang_head $old]
  set latest [expr {[rehang_arrival [$leaf findITerm A]] - 0.10}]
  set best ""
  set best_distance $long
  foreach net [expr {[dict exists $parents $head] ? [dict get $parents $head] : {}}] {
    if {$net eq $old || $net in $removed_nets || [llength [rehang_loads $net]] >= $fanout_limit} {
      continue
    }
    set driver [rehang_driver $net]
    set distance [rehang_distance $leaf [$driver getInst]]
    if {$distance < $best_distance && [rehang_arrival $driver] <= $latest} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 991 [format "clock_leaf_rehang: %s stays on %s, %.0f um of feed" [$leaf getName] [$old getName] \
      [expr {double($feed) / $dbu}]]
    continue
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $best
  utl::info FLW 992 [format "clock_leaf_rehang: %s from %s (%.0f um of feed) to %s (%.0f um)" [$leaf getName] \
    [$old getName] [expr {double($feed) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr moved

  # repeaters and tree buffers left without loads
  set net $old
  while {![llength [rehang_loads $net]]} {
    set driver [rehang_driver $net]
    if {$driver eq "" || ![rehang_is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    lappend removed_nets $net
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
utl::info FLW 990 "clock_leaf_rehang: $moved leaves moved to a nearer parent, $removed buffers without loads removed"
