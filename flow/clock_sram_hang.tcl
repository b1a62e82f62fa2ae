# after the tree: each SRAM tap of flow/clock_sram_taps.tcl hangs on the free (ungated) clock net near it whose
# arrival puts the tap's SRAM clock pins nearest 0.8 ns ahead of the mean register arrival at slow; a store
# channel's tap, at the mouth, takes only a net with a pin east of the column or in its own channel, so that no
# clock wire crosses a bank; each candidate is tried and timed; needs the SDC read and parasitics estimated
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set ::sram_lead_ns 0.8
set ::sram_reach_um 400.0
set ::sram_trials 6
set fanout_limit 8
set block [floorplan::block]

proc ::sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::sram_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# a net of the free tree: reached from clk_core through buffers alone
proc ::sram_free_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq "clk_core"} {
      return 1
    }
    set driver [sram_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc ::sram_tap_arrival {tap} {
  set sum 0.0
  set count 0
  foreach iterm [[[$tap findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set sum [expr {$sum + [get_property [sram_pin $iterm] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# mean register arrival on clk_core
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count < 1000} {
  utl::error FLW 963 "clock_sram_hang: only $count registers on clk_core"
}
set target [expr {$sum / $count - $::sram_lead_ns}]
utl::info FLW 964 [format "clock_sram_hang: %d registers, mean arrival %.3f ns, SRAM target %.3f ns" $count \
  [expr {$sum / $count}] $target]

# store channels: rows between the banks of a pair, and the column's east edge
set banks [floorplan::find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$}]
set column_east 0
foreach bank $banks {
  set column_east [expr {max($column_east, [[$bank getBBox] xMax])}]
}
set channel_rows {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend channel_rows [list [[[lindex $banks [expr {2 * $pair}]] getBBox] yMax] \
    [[[lindex $banks [expr {2 * $pair + 1}]] getBBox] yMin]]
}

# free clock nets with room for one more load, driven by a strong buffer: a tap on a balancing pad's net
# (sg13g2_buf_2) delayed every branch below it by up to 0.21 ns (experiment E11)
set free_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_sram_tap_* [$net getName]]} {
    continue
  }
  set driver [sram_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_buf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] - 1 >= $fanout_limit || ![sram_free_net $net]} {
    continue
  }
  lappend free_nets $net
}
utl::info FLW 965 "clock_sram_hang: [llength $free_nets] free clock nets with room for a tap"

set taps [lmap inst [$block getInsts] {expr {[string match clock_sram_tap_* [$inst getName]] ? $inst : [continue]}}]
foreach tap [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps] {
  lassign [$tap getLocation] tap_x tap_y
  set rows {}
  if {[regexp {channel_(\d)} [$tap getName] -> channel]} {
    set rows [lindex $channel_rows $channel]
  }
  # candidates by the arrival at their pin nearest the tap; a tap with none within 0.25 ns of the target looks
  # twice as far (table B: every net within 400 um arrives 0.9 ns late, experiment E11)
  foreach reach [list $::sram_reach_um [expr {2 * $::sram_reach_um}]] {
    set reach [floorplan::to_dbu $reach]
    set candidates {}
    foreach net $free_nets {
      set best_distance ""
      set best_iterm ""
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[llength $rows] && $x < $column_east && ($y < [lindex $rows 0] || $y > [lindex $rows 1])} {
          continue
        }
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
          set best_distance $distance
          set best_iterm $iterm
        }
      }
      if {$best_iterm eq ""} {
        continue
      }
      set estimate [expr {[get_property [sram_pin $best_iterm] arrival_max_rise] + 0.15}]
      lappend candidates [list [expr {abs($estimate - $target)}] $net]
    }
    set candidates [lsort -real -index 0 $candidates]
    if {[llength $candidates] && [lindex $candidates 0 0] <= 0.25} {
      break
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 966 "clock_sram_hang: no free clock net within reach of [$tap getName]"
  }
  set input [$tap findITerm A]
  set chosen ""
  foreach candidate [lrange $candidates 0 [expr {$::sram_trials - 1}]] {
    set net [lindex $candidate 1]
    $input connect $net
    estimate_parasitics -placement
    set arrival [sram_tap_arrival $tap]
    $input disconnect
    if {$chosen eq "" || abs($arrival - $target) < abs($chosen_arrival - $target)} {
      set chosen $net
      set chosen_arrival $arrival
    }
  }
  $input connect $chosen
  set free_nets [lsearch -all -inline -not -exact $free_nets $chosen]
  utl::info FLW 967 [format "clock_sram_hang: %s on %s (driver %s), SRAM clock pins at %.3f ns" [$tap getName] \
    [$chosen getName] [[[sram_driver $chosen] getInst] getName] $chosen_arrival]
}
estimate_parasitics -placement
