# after the tree: the clock gates' branches and the free register tree balanced by timing. Once the tree
# builder's delay buffers are out, each branch (the registers behind one gate, behind the register tree's root or
# a channel leaf, or behind a sub-branch of a large one) is timed at slow, and buffers ahead of its head pin bring
# its mean arrival to that of the latest branch. Needs the SDC read and parasitics estimated; reads and writes the
# clock tree database
set ::balance_cell sg13g2_buf_2
# a buffer of the chain adds 0.10 to 0.14 ns at slow: each pass counts 0.13 so as not to overshoot, and a branch
# within 0.06 ns of the target is left
set ::balance_step_ns 0.13
set ::balance_tolerance_ns 0.06
set block [ord::get_db_block]

proc ::balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# branches of clk_core: each gate, the register tree's root and each channel leaf starts one, and one of over 40
# registers is split into its highest sub-branches of at most 40 (at 150, skew 0.43 ns at slow; at 40, 0.38);
# each is named by the pin to pad ahead of and holds its register clock pins
set ::balance_branch_limit 40

proc ::balance_head {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    return [list CLK GCLK]
  }
  if {[regexp {^(clkbuf_regs_|clock_channel_leaf_)} [$inst getName]]} {
    return [list A X]
  }
  return ""
}

proc ::balance_is_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && \
    ![string match clock_sram_tap_* [$inst getName]] && [balance_head $inst] eq ""}]
}

# registers below a net through buffers, memoized
proc ::balance_count {net} {
  if {[dict exists $::balance_counts $net]} {
    return [dict get $::balance_counts $net]
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      incr count
    } elseif {[balance_is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      incr count [balance_count [[$inst findITerm X] getNet]]
    }
  }
  dict set ::balance_counts $net $count
  return $count
}

proc ::balance_walk {net head split} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      if {$head ne ""} {
        dict lappend ::balance_found $head [get_pins "$name/CLK"]
      }
      continue
    }
    set ports [balance_head $inst]
    if {[llength $ports]} {
      set output [[$inst findITerm [lindex $ports 1]] getNet]
      if {$output ne "NULL"} {
        balance_walk $output "$name/[lindex $ports 0]" [expr {[balance_count $output] > $::balance_branch_limit}]
      }
      continue
    }
    if {![balance_is_buffer $inst] || [[$inst findITerm X] getNet] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$split && [balance_count $output] <= $::balance_branch_limit} {
      balance_walk $output "$name/A" 0
    } else {
      balance_walk $output $head $split
    }
  }
}

proc ::balance_branches {block} {
  set ::balance_counts [dict create]
  set ::balance_found [dict create]
  balance_walk [[$block findBTerm clk_core] getNet] "" 0
  return $::balance_found
}

proc ::balance_means {branches} {
  set means [dict create]
  dict for {head pins} $branches {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $head [expr {$sum / [llength $pins]}]
  }
  return $means
}

# one buffer ahead of a pin, beside it
proc ::balance_pad {block head index} {
  set iterm [$block findITerm $head]
  lassign [[$iterm getInst] getLocation] x y
  set name clock_balance_$index
  insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins $head] -buffer_name $name \
    -net_name ${name}_clk -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set branches [balance_branches $block]
utl::info FLW 970 "clock_tree_balance: [dict size $branches] branches"
set ranked [lsort -real -stride 2 -index 1 -decreasing [balance_means $branches]]
foreach {head mean} [concat [lrange $ranked 0 11] [lrange $ranked end-5 end]] {
  utl::info FLW 973 [format "clock_tree_balance: %-60s %4d registers at %.3f ns" $head \
    [llength [dict get $branches $head]] $mean]
}
# pins above a head up to the root: the input pin of each buffer or gate that feeds it, root first
proc ::balance_ancestors {block head} {
  set path {}
  set inst [[$block findITerm $head] getInst]
  set net [[$block findITerm $head] getNet]
  while {$net ne "NULL" && [$net getName] ne "clk_core"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match sg13g2_slgcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set path [linsert $path 0 "[$driver getName]/$input"]
    set net [[$driver findITerm $input] getNet]
  }
  return $path
}

# each pass pads each pin above the branches by the least deficit below it, root first, so that branches share
# their buffers, and a branch still more than the tolerance short gets one at its head. The target stays that of
# the first pass: taken afresh, it rose 0.04 ns a pass as the pads loaded the nets above (0.17 ns over six passes)
set index 0
for {set pass 0} {$pass < 6} {incr pass} {
  set means [balance_means $branches]
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set pads [dict create]
  set paths [dict create]
  set least [dict create]
  dict for {head mean} $means {
    set deficit [expr {$target - $mean}]
    set path [concat [balance_ancestors $block $head] [list $head]]
    foreach pin $path {
      if {![dict exists $least $pin] || $deficit < [dict get $least $pin]} {
        dict set least $pin $deficit
      }
    }
    dict set paths $head $path
  }
  set given [dict create]
  dict for {head path} $paths {
    set above 0.0
    foreach pin $path {
      if {![dict exists $given $pin]} {
        set rest [expr {[dict get $least $pin] - $above}]
        set stages [expr {max(0, int($rest / $::balance_step_ns))}]
        if {$pin eq $head && $stages == 0 && $rest > $::balance_tolerance_ns} {
          set stages 1
        }
        dict set given $pin $stages
      }
      set above [expr {$above + [dict get $given $pin] * $::balance_step_ns}]
    }
  }
  set pads [dict filter $given value {[1-9]*}]
  set padded 0
  dict for {pin stages} $pads {
    for {set stage 0} {$stage < $stages} {incr stage} {
      balance_pad $block $pin $index
      incr index
      incr padded
    }
  }
  estimate_parasitics -placement
  utl::info FLW 971 [format "clock_tree_balance: pass %d, target %.3f ns, %d buffers added at %d pins" $pass \
    $target $padded [dict size $pads]]
  if {!$padded} {
    break
  }
}
set means [balance_means $branches]
set values [dict values $means]
utl::info FLW 972 [format "clock_tree_balance: branch means %.3f to %.3f ns, %d buffers in all" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $index]
set ::balance_target $target
set ::balance_index $index

# leaves early against the target after the branch passes, the SRAM taps hung (experiment E11: a gather leaf 0.22
# ns and an accumulator leaf 0.22 ns under the median inside balanced branches), get pads of their own ahead of
# their buffer; flow/clock_tree_finish.tcl calls this last
set ::balance_leaf_tolerance_ns 0.10
proc ::balance_leaves {block} {
  set trimmed 0
  set padded 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    set iterms {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
        lappend iterms $iterm
      } else {
        incr others
      }
    }
    if {![llength $pins] || "clk_core" ni [lmap clock [get_property [lindex $pins 0] clocks] {get_name $clock}]} {
      continue
    }
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set deficit [expr {$::balance_target - $sum / [llength $pins]}]
    if {$deficit <= $::balance_leaf_tolerance_ns} {
      continue
    }
    set stages [expr {max(1, int(round($deficit / $::balance_step_ns)))}]
    # a leaf that also feeds buffers or gates keeps them where they are: its registers alone go behind the pads
    if {$others} {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name clock_balance_$::balance_index
      insert_buffer -buffer_cell $::balance_cell -load_pins $pins -buffer_name $name -net_name ${name}_clk \
        -location [list [expr {$sum_x / [llength $pins] / 1000.0}] [expr {$sum_y / [llength $pins] / 1000.0}]]
      set head "[[[balance_driver [[lindex $iterms 0] getNet]] getInst] getName]/A"
      incr ::balance_index
      incr padded
      incr stages -1
    } else {
      set head "[[$driver getInst] getName]/A"
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      balance_pad $block $head $::balance_index
      incr ::balance_index
      incr padded
    }
    incr trimmed
  }
  estimate_parasitics -placement
  utl::info FLW 974 [format "clock_tree_balance: %d early leaves padded with %d buffers, target %.3f ns" $trimmed \
    $padded $::balance_target]
}
