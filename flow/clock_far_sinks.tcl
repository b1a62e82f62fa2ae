# after the tree: registers and clock gates more than 250 um from the buffer that clocks them (this stage's trees:
# 195 ps of clock slew at typical on u_newton/exponent_load_q, 0.10 ns of wire from its leaf; run P24: 215 ps on
# the gate u_ingest/u_data_gate/u_cell, 660 um from its buffer) get a buffer at the centre of such sinks on that
# net, or halfway to it when the centre is over 500 um away. Such sinks are grouped first, each group within
# 200 um of its first sink, since one buffer between two groups drove both over long wires (run P26: 151.9 ps at
# typical on u_fft/u_peak/best_bin_q, 290 um below clock_far_3 while best_power_q lay 270 um above it); reads and
# writes the clock tree database
set block [ord::get_db_block]
set db [ord::get_db]
set far [expr {250 * [$block getDbUnitsPerMicron]}]
set group_reach [expr {200 * [$block getDbUnitsPerMicron]}]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set distant {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![regexp {^sg13g2_(s?df|s?lgcp)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
      lappend distant $iterm
    }
  }
  set groups {}
  while {[llength $distant]} {
    lassign [[lindex $distant 0] getAvgXY] found seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $distant {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set distant $rest
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clock_far_$added]
    set output [odb::dbNet_create $block clock_far_${added}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $output
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) > 2 * $far} {
      set centre_x [expr {($centre_x + $driver_x) / 2}]
      set centre_y [expr {($centre_y + $driver_y) / 2}]
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 977 "clock_far_sinks: $added buffers for registers and clock gates over 250 um from their clock buffer"
