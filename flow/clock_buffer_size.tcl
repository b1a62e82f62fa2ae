# after the tree: each clock buffer takes the smallest size whose net keeps its slew within a target at slow, the
# deepest buffers first; the tree builder gives every buffer sg13g2_buf_16, and most leaves of 4 to 6 registers
# then switch at 25 ps. Leaves get 0.205 ns (about 135 ps at typical, the flow's 10% margin on 150 ps), trunk
# buffers 0.115 ns with sg13g2_buf_4 at least, so that long trunk nets stay sharp and skew stays within what the
# branch pads can even out. Leaves keep sg13g2_buf_2 at least: with sg13g2_buf_1 leaves the clock check read 0.355
# ns of skew at slow (run Q2), with sg13g2_buf_2 0.347 ns (run Q3). Leaves within reach of the revision registers
# keep sg13g2_buf_4 at least, so that an ECO flop on them stays within the slew limit. Far-sink buffers and SRAM
# taps keep their size. Runs before the branch balancing; needs the SDC read, parasitics estimated and
# flow/clock_eco_leaves.tcl sourced; reads and writes the clock tree database
set ::size_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::size_leaf_slew_ns 0.205
set ::size_trunk_slew_ns 0.115
set block [ord::get_db_block]

proc ::size_is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# a load without an output net is one of the tree builder's dummy loads
proc ::size_is_dummy {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[$inst findITerm X] getNet] eq "NULL"}]
}

proc ::size_is_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[size_is_register $inst]} {
      incr registers
    } elseif {![size_is_dummy $inst]} {
      return 0
    }
  }
  return [expr {$registers > 0}]
}

proc ::size_worst_slew {inst} {
  set net [[$inst findITerm X] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# buffers by depth from the clock ports, with their target and smallest size
set pending {}
foreach port {clk_core clk_csr} {
  lappend pending [list [[$block findBTerm $port] getNet] 0]
}
set seen [dict create]
set buffers {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net depth
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "S"} {
      continue
    }
    if {![regexp {^sg13g2_(buf_|slgcp_|mux2_)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$depth + 1}]]
      }
    }
    if {![string match sg13g2_buf_* $master] || [size_is_dummy $inst]} {
      continue
    }
    if {[regexp {^clock_(far|sram_tap|balance)_} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {[size_is_leaf $output]} {
      lassign [$inst getLocation] x y
      set floor [expr {[near_eco [floorplan::to_um $x] [floorplan::to_um $y]] ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
      lappend buffers [list $inst [expr {$depth + 1}] $::size_leaf_slew_ns $floor]
    } else {
      lappend buffers [list $inst [expr {$depth + 1}] $::size_trunk_slew_ns sg13g2_buf_4]
    }
  }
}
set buffers [lsort -integer -decreasing -index 1 $buffers]

# down to the smallest size within the target; a net whose loads changed loses its parasitics, so they are
# estimated again before each depth
set depth -1
foreach item $buffers {
  lassign $item inst item_depth target floor
  if {$item_depth != $depth} {
    set depth $item_depth
    estimate_parasitics -placement
  }
  set old [[$inst getMaster] getName]
  if {[size_worst_slew $inst] > $target} {
    continue
  }
  set chosen $old
  foreach master [lrange $::size_masters [lsearch $::size_masters $floor] end] {
    if {$master eq $old} {
      break
    }
    replace_cell [get_cells [$inst getName]] $master
    if {[size_worst_slew $inst] <= $target} {
      set chosen $master
      break
    }
  }
  if {[[$inst getMaster] getName] ne $chosen} {
    replace_cell [get_cells [$inst getName]] $chosen
  }
}

# a smaller load downstream can still leave a driver over its target: one size up until none is
for {set pass 0} {$pass < 12} {incr pass} {
  estimate_parasitics -placement
  set raised 0
  foreach item $buffers {
    lassign $item inst item_depth target floor
    set index [lsearch $::size_masters [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $::size_masters] - 1} {
      continue
    }
    if {[size_worst_slew $inst] > $target} {
      replace_cell [get_cells [$inst getName]] [lindex $::size_masters [expr {$index + 1}]]
      incr raised
    }
  }
  if {!$raised} {
    break
  }
}
if {$raised} {
  utl::error FLW 955 "clock_buffer_size: $raised clock buffers still over their slew target after $pass passes"
}

set counts [dict create]
foreach item $buffers {
  dict incr counts [[[lindex $item 0] getMaster] getName]
}
utl::info FLW 956 "clock_buffer_size: [llength $buffers] clock buffers sized: $counts"
