# sizes and buffers the patch's own cells and nets before they are legalized; sourced by eco/eco_stage.tcl once the
# patch is connected. Reads the stage's block, before, new_cells, touched, prefix and max_fanout; adds the buffers it
# creates to new_cells and drops from touched the nets that repair deleted.

# patch cells and the nets they drive
set patch_cells [dict create]
set patch_nets [dict create]
proc add_patch_cell {inst} {
  global patch_cells patch_nets
  dict set patch_cells $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set patch_nets [$iterm getNet] 1
    }
  }
}
foreach inst $new_cells {
  add_patch_cell $inst
}
set patch_types [dict create]
foreach inst $new_cells {
  dict set patch_types [$inst getName] [[$inst getMaster] getName]
}

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc center_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# placement estimates, as repair will use them
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A start net stays as it is, so the patch loads (its cells' pins and the pins it rewired) that lie far from the
# net's driver, or that take it past the fanout limit, move behind a buffer of the patch at the driver; repair
# then treats that buffer's net as a patch net.
# ECO 1 reads gradient registers 300 to 800 um from its cells (sg13g2_sdfrbpq_1, 1.1 ns on such a wire, on the
# clock-tree database).
set split_buffer sg13g2_buf_2
set split_distance 100.0
set splits 0
set start_loads 0
set rewired [dict create]
foreach rewire [dict get $patch rewires] {
  dict set rewired [[find_inst [dict get $rewire inst]] findITerm [dict get $rewire pin]] 1
}
foreach net $touched {
  if {[dict exists $patch_nets $net] || [$net getSigType] ne "SIGNAL" || [clock_net $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [center_um $driver] x y
  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([dict exists $patch_cells [$iterm getInst]] || [dict exists $rewired $iterm])} {
      lassign [center_um [$iterm getInst]] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $split_distance} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
  }
  set loads [expr {[load_count $net] > $max_fanout ? [concat $near $far] : $far}]
  if {![llength $loads]} {
    continue
  }

  # A net that the start database filled to the limit stays past it with the buffer in place of the patch loads,
  # so the buffer also takes as many of its start loads as needed, those of most setup slack.
  set surplus [expr {[load_count $net] - [llength $loads] + 1 - $max_fanout}]
  if {$surplus > 0} {
    set ranked {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $loads} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend ranked [list [get_property $pin slack_max] $iterm]
      }
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$surplus - 1}]] {
      lappend loads [lindex $entry 1]
      incr start_loads
    }
  }
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell $split_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name ${prefix}_split -net_name ${prefix}_split_net
  set split_net [[lindex $loads 0] getNet]
  foreach iterm [$split_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  $buffer rename ${prefix}_split$splits
  $split_net rename ${prefix}_split${splits}_net
  lappend new_cells $buffer
  add_patch_cell $buffer
  incr splits
}
puts "eco_size: $splits start nets give their far or surplus patch loads, and $start_loads start loads, to a buffer\
  of the patch"

# A patch net past the fanout limit gets a balanced tree: its loads are halved along the wider side of their box
# until each group fits the limit, and each group goes behind a buffer at its centre, driven by the net's driver
# (a level more where the groups pass the limit). repair_design alone strung up to eight buffers in series on the
# copied register's net (1.0 ns, ECO 1).
set tree_buffer sg13g2_buf_4
set tree_buffers 0
proc load_groups {loads} {
  if {[llength $loads] <= $::max_fanout} {
    return [list $loads]
  }
  set points [lmap iterm $loads {list $iterm {*}[center_um [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
proc build_tree {net} {
  global prefix tree_buffer tree_buffers new_cells
  while {[load_count $net] > $::max_fanout} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach group [load_groups $loads] {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [center_um [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell $tree_buffer -load_pins $pins \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name ${prefix}_tree -net_name ${prefix}_tree_net
      set group_net [[lindex $group 0] getNet]
      foreach iterm [$group_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      $buffer rename ${prefix}_tree$tree_buffers
      $group_net rename ${prefix}_tree${tree_buffers}_net
      lappend new_cells $buffer
      add_patch_cell $buffer
      incr tree_buffers
    }
  }
}
foreach net [dict keys $patch_nets] {
  if {[$net getSigType] eq "SIGNAL" && ![clock_net $net] && [load_count $net] > $max_fanout} {
    build_tree $net
  }
}
puts "eco_size: $tree_buffers buffers in balanced trees of patch nets past $max_fanout loads"

# Every cell and signal net of the start database is held, except the cells that a patch net drives: repair may
# move their input pins to its buffers, and their sizes are checked after it.
set held_cells {}
set held_nets {}
set boundary [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells $inst] || [$inst isDoNotTouch]} {
    continue
  }
  set patch_load 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $patch_nets [$iterm getNet]]} {
      set patch_load 1
    }
  }
  if {$patch_load} {
    dict set boundary [$inst getName] [[$inst getMaster] getName]
    continue
  }
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
foreach net [$block getNets] {
  if {![dict exists $patch_nets $net] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco_size: [llength $held_cells] cells and [llength $held_nets] nets held,\
  [dict size $boundary] start cells read patch nets"

# Buffers that repair replaces are deleted, so the stage's lists are kept by name across it.
set new_cell_names [dict create]
foreach inst $new_cells {
  dict set new_cell_names [$inst getName] 1
}
set touched_names [lmap net $touched {$net getName}]

proc patch_slack {min_max} {
  set pins {}
  foreach name [dict keys $::patch_types] {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set path [lindex [find_timing_paths -path_delay $min_max -through $pins -group_path_count 1] 0]
  return [format %.3f [get_property $path slack]]
}

# repair with the flow's margins
# The flow's repair_timing (flow/free_store_buffers.tcl, sourced before global routing) also removes rebuffer
# chains anywhere in the design and repairs again; the patch is repaired with the tool's own command, and only
# where it misses setup or hold, so that repair leaves the start database's own violations alone.
# Repair works on placement estimates and the patch's nets are routed after it, so the patch is repaired to
# 0.2 ns of setup slack (ECO_SETUP_MARGIN) or the flow's margin, whichever is larger.
set repair_command [expr {[info commands repair_timing_all_moves] ne "" ? "repair_timing_all_moves" : "repair_timing"}]
set setup_margin [expr {max($::env(SETUP_SLACK_MARGIN),
  [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0.2)}]
proc repair_patch {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  if {[patch_slack max] < $::setup_margin} {
    $::repair_command -setup -setup_margin $::setup_margin -repair_tns $::env(TNS_END_PERCENT) \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  }
}

puts "eco_size: worst slack through the patch before repair: setup [patch_slack max] ns, hold [patch_slack min] ns"
repair_patch
puts "eco_size: worst slack through the patch as placed: setup [patch_slack max] ns"

# Legalization moves the new cells about 10 um and costs the patch about 0.3 ns (ECO 1 on the clock-tree
# database), so repair runs again from their legal places.
legalize_new_cells
estimate_parasitics -placement
puts "eco_size: worst slack through the patch once legalized: setup [patch_slack max] ns"
repair_patch
if {[patch_slack min] < $::env(HOLD_SLACK_MARGIN)} {
  $repair_command -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
}

# Repair places its new and resized cells where they fit best, not legally, so the patch is legalized and
# repaired once more; what the stage's last legalization then moves is a few cells.
legalize_new_cells
estimate_parasitics -placement
puts "eco_size: worst slack through the patch once legalized again: setup [patch_slack max] ns"
repair_patch
puts "eco_size: worst slack through the patch after repair: setup [patch_slack max] ns, hold [patch_slack min] ns"

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# A start cell that repair resized gets its own master back.
set restored 0
dict for {name master_name} $boundary {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [$db findMaster $master_name]
    incr restored
  }
}
dict for {name start} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $start 0]} {
    utl::error FLW 980 "repair changed or removed the start cell $name"
  }
}

# buffers of the repair take the patch's prefix
set new_cells {}
foreach name [dict keys $new_cell_names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_cells $inst
  }
}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![dict exists $new_cell_names $name]} {
    $inst rename ${prefix}_buffer$added
    lappend new_cells $inst
    incr added
  }
}
set touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}

set resized 0
foreach inst $new_cells {
  set name [$inst getName]
  if {[dict exists $patch_types $name] && [dict get $patch_types $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco_size: $splits split buffers, $added repair buffers, $resized patch cells resized,\
  $restored start cells given back their size, [llength $new_cells] patch cells now"

# limits on the patch's own nets and on the start nets that it loads, on the same estimates
set patch_nets [dict create]
foreach inst $new_cells {
  add_patch_cell $inst
}
set loaded_nets {}
foreach net $touched {
  if {![dict exists $patch_nets $net] && [$net getSigType] eq "SIGNAL" && ![clock_net $net]} {
    lappend loaded_nets $net
  }
}
estimate_parasitics -placement
foreach {label nets} [list "patch nets" [dict keys $patch_nets] "start nets that the patch touched" $loaded_nets] {
  set violations [dict create slew 0 capacitance 0 fanout 0]
  foreach net $nets {
    foreach kind {slew capacitance fanout} {
      sta::redirect_string_begin
      report_check_types -max_$kind -violators -net [get_nets [$net getName]]
      if {[string match *VIOLATED* [sta::redirect_string_end]]} {
        dict incr violations $kind
      }
    }
  }
  puts "eco_size: $label over their limits: [dict get $violations slew] slew,\
    [dict get $violations capacitance] capacitance, [dict get $violations fanout] fanout, of [llength $nets]"
}
