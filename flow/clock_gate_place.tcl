# clock gates at their registers: each gate moves to the centre of the clock pins that it drives, so that its
# branch starts where its registers are and the tree builder sees it as a sink among them (run P19: gates up to
# 510 um from their registers, 0.16 to 1.32 ns from gate to register); reads and writes the placed database
set block [ord::get_db_block]
set moved 0
set distance_sum 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  set distance_sum [expr {$distance_sum + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 960 [format "clock_gate_place: %d clock gates moved to their registers, %.0f um on average" $moved \
  [expr {$moved ? $distance_sum / $moved / [$block getDbUnitsPerMicron] : 0}]]
