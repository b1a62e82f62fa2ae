# clock tree figures that sign-off does not give: insertion delay and skew over the registers and over the SRAM
# clock pins apart, the SRAM branch's lead, the register skew at slow, the fanout of every clock net, the clock-pin
# slew at typical, the spread of the port registers and the sink count of every clk_core leaf, with those near the
# revision registers held to 6 (DR-7); reads CHECK_ODB and CHECK_SDC at the one corner in CORNERS, writes CHECK_OUT
# (JSON) and fails on a miss
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# A routed database is read with its extracted parasitics (CHECK_SPEF), since a clock net's route can leave the
# placement estimate far behind: run P35 routed u_ingest/data_clk to the die edge and back (107 fF), which put the
# store write registers 0.72 ns after the mean at sign-off while the estimate kept them within 0.13 ns. The register
# skew limit is a figure of the tree's balance on placement estimates, so it is measured on them at the end.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
    error "clock_tree_check: $::env(CHECK_ODB) is routed, and no extracted parasitics are given (CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set lead_range {0.6 1.0}
# register skew at slow: the spread of every register's arrival, a figure of the tree's balance; the port
# registers are held to sign-off's 0.30 ns from the mean apart, since one register can lie near the edge of a
# spread that the bulk of the registers centres elsewhere
set skew_limit_ns 0.35
set fanout_limit 8
set slew_limit_ns 0.150
set port_window_ns 0.300
set leaf_limit 8
set eco_leaf_limit 6
set eco_reach_um 100.0
set eco_pattern {^u_newton/(step_[ud]_q|u_estimate/[ud])\W|^u_result/res_data\W|^u_csr/(framing|singular)_q\W}
set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# arrivals at the clock pins of registers and SRAMs on clk_core
proc arrival_figures {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "clock_tree_check: no arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    error "clock_tree_check: no clock pins"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set register_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
    if {$pin eq "" || "clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    if {[$master isBlock]} {
      lappend macro_pins $pin
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
      lappend register_pins $pin
    }
  }
}
if {[llength $macro_pins] != 14} {
  lappend failures "[llength $macro_pins] clocked SRAM clock pins, 14 expected"
}

set figures [dict create registers [llength $register_pins] macro_pins [llength $macro_pins]]

# one corner a session, so that arrivals are that corner's alone
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "clock_tree_check: load one corner, not $corner"
}
lassign [arrival_figures $register_pins] register_min register_mean register_max
lassign [arrival_figures $macro_pins] macro_min macro_mean macro_max
set lead [expr {$register_mean - $macro_mean}]
dict set figures ${corner}_register_insertion_ns [format %.3f $register_mean]
dict set figures ${corner}_register_skew_ns [format %.3f [expr {$register_max - $register_min}]]
dict set figures ${corner}_macro_insertion_ns [format %.3f $macro_mean]
dict set figures ${corner}_macro_skew_ns [format %.3f [expr {$macro_max - $macro_min}]]
dict set figures ${corner}_macro_lead_ns [format %.3f $lead]
puts [format "%s: registers %d, insertion %.3f ns (%.3f to %.3f), skew %.3f ns" $corner [llength $register_pins] \
  $register_mean $register_min $register_max [expr {$register_max - $register_min}]]
puts [format "%s: SRAM clock pins %d, insertion %.3f ns (%.3f to %.3f), skew %.3f ns, lead %.3f ns" $corner \
  [llength $macro_pins] $macro_mean $macro_min $macro_max [expr {$macro_max - $macro_min}] $lead]
if {$corner eq "slow" && ($lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1])} {
  lappend failures [format "SRAM lead %.3f ns at slow is outside %.1f to %.1f ns" $lead {*}$lead_range]
}

# clock-pin slew over registers, SRAMs and clock gates
set slew_max 0.0
set slew_pin ""
set slew_over 0
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gate_pins [get_pins "[$inst getName]/CLK"]
  }
}
foreach pin [concat $register_pins $macro_pins $gate_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  if {$slew > $slew_limit_ns} {
    incr slew_over
  }
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
dict set figures ${corner}_clock_slew_ps [format %.0f [expr {1000 * $slew_max}]]
dict set figures ${corner}_clock_slew_over [expr {$corner eq "typ" ? $slew_over : 0}]
puts [format "%s: clock-pin slew at most %.0f ps (%s), %d pins over %.0f ps" $corner [expr {1000 * $slew_max}] \
  $slew_pin $slew_over [expr {1000 * $slew_limit_ns}]]
if {$corner eq "typ" && $slew_over} {
  lappend failures [format "%d clock pins over %.0f ps at typical, worst %.0f ps at %s" $slew_over \
    [expr {1000 * $slew_limit_ns}] [expr {1000 * $slew_max}] $slew_pin]
}

# port registers: the first registers behind the timed data inputs and ahead of the timed outputs, traced
# through logic in the database
proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
proc trace_port {net forward} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 20000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        lappend found [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == $forward && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $found
}
set port_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(snap_valid|snap_last|snap_data|snap_desc|res_ready|snap_ready|res_valid|res_data)} [$bterm getName]]} {
    continue
  }
  foreach name [trace_port [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
    lappend port_pins [get_pins "$name/CLK"]
  }
}
set port_pins [lsort -unique [lmap pin $port_pins {expr {$pin eq "" ? [continue] : $pin}}]]
if {[llength $port_pins] < 10} {
  lappend failures "only [llength $port_pins] port registers found"
} else {
  set port_worst 0.0
  foreach pin $port_pins {
    set port_worst [expr {max($port_worst, abs([get_property $pin arrival_max_rise] - $register_mean))}]
  }
  dict set figures ${corner}_port_registers [llength $port_pins]
  dict set figures ${corner}_port_offset_ns [format %.3f $port_worst]
  puts [format "%s: port registers %d, at most %.3f ns from the mean" $corner [llength $port_pins] $port_worst]
  if {$port_worst > $port_window_ns} {
    lappend failures [format "a port register %.3f ns from the mean at %s, over %.2f ns" $port_worst $corner \
      $port_window_ns]
  }
}

# register skew on placement estimates
if {$routed} {
  estimate_parasitics -placement
  lassign [arrival_figures $register_pins] register_min register_mean register_max
  dict set figures ${corner}_register_skew_estimate_ns [format %.3f [expr {$register_max - $register_min}]]
  puts [format "%s: registers on placement estimates %.3f to %.3f ns, skew %.3f ns" $corner $register_min \
    $register_max [expr {$register_max - $register_min}]]
}
if {$corner eq "slow" && $register_max - $register_min > $skew_limit_ns} {
  lappend failures [format "register skew %.3f ns at slow is over %.2f ns" [expr {$register_max - $register_min}] \
    $skew_limit_ns]
}

# fanout of every clock net, from each clock port down through buffers, inverters, gates and the test mux
set fanout_widest 0
set pending {}
foreach port {clk_core clk_csr} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set fanout_widest [expr {max($fanout_widest, [llength $loads])}]
  if {[llength $loads] > $fanout_limit} {
    lappend failures "clock net [$net getName] drives [llength $loads] pins"
  }
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp|mux2)_} [$master getName]]} {
      continue
    }
    if {[regexp {^sg13g2_mux} [$master getName]] && [[$iterm getMTerm] getName] eq "S"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
dict set figures clock_nets [dict size $seen]
dict set figures widest_clock_fanout $fanout_widest
puts "clock nets [dict size $seen], widest fanout $fanout_widest"

# leaves: clock nets driven by a buffer whose loads are all clock pins of registers or gates
set eco_points {}
foreach inst [$block getInsts] {
  if {[regexp $eco_pattern [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend eco_points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
if {[llength $eco_points] < 100} {
  lappend failures "only [llength $eco_points] revision registers found"
}

set leaves 0
set widest 0
set eco_leaves 0
set eco_widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf 1
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set leaf 0
    }
  }
  if {!$leaf} {
    continue
  }
  incr leaves
  set count [llength $sinks]
  set widest [expr {max($widest, $count)}]
  if {$count > $leaf_limit} {
    lappend failures "leaf [$net getName] has $count sinks"
  }
  set near 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    foreach point $eco_points {
      if {abs($x - [lindex $point 0]) <= $eco_reach_um && abs($y - [lindex $point 1]) <= $eco_reach_um} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  if {$near} {
    incr eco_leaves
    set eco_widest [expr {max($eco_widest, $count)}]
    puts "leaf near revision registers: [$net getName], $count sinks"
    if {$count > $eco_leaf_limit} {
      lappend failures "leaf [$net getName] near the revision registers has $count sinks"
    }
  }
}
if {$leaves < 100} {
  lappend failures "only $leaves clock leaves found: no tree"
}
dict set figures leaves $leaves
dict set figures widest_leaf $widest
dict set figures eco_leaves $eco_leaves
dict set figures eco_widest_leaf $eco_widest
puts "leaves $leaves, widest $widest sinks; $eco_leaves near the revision registers, widest $eco_widest sinks"

dict set figures failures [llength $failures]
set out [open $::env(CHECK_OUT) w]
puts $out "\{"
puts $out [join [lmap {key value} $figures {format "  \"%s\": %s" $key $value}] ",\n"]
puts $out "\}"
close $out

foreach failure $failures {
  puts "clock_tree_check: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock_tree_check: pass"
