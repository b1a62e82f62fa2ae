# clock buffers that the tree builder left inside the store column while all their loads lie outside it move to
# their loads; reads and writes the clock tree database
# A branch whose sinks straddle the column's south edge has its centre over bank 0, and the builder's buffers land
# in channel 0. Routed, every wire between them and the registers under the column runs round bank 0 by the die
# edge: run P35 took u_ingest/data_clk 460 um west and back (107 fF), which left the gate at 0.78 ns of slew. Leaves
# move first, so that their parents find every load outside and follow.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [floorplan::block]
set banks [floorplan::find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$}]
if {[llength $banks] != 8} {
  utl::error FLW 943 "expected 8 snapshot store banks, found [llength $banks]"
}
set column_east 0
set column_south [[[lindex $banks 0] getBBox] yMin]
foreach bank $banks {
  set column_east [expr {max($column_east, [[$bank getBBox] xMax])}]
  set column_south [expr {min($column_south, [[$bank getBBox] yMin])}]
}
set margin [floorplan::to_dbu 8.0]

proc in_column {x y east south} {
  return [expr {$x < $east && $y >= $south}]
}

set moved 0
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![in_column $center_x $center_y $column_east $column_south]} {
      continue
    }
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {![llength $loads]} {
      continue
    }
    set inside 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {[in_column $x $y $column_east $column_south]} {
        set inside 1
        break
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$inside} {
      continue
    }

    # centre of the loads, pushed out of the column by the nearer edge
    set x [expr {round($sum_x / [llength $loads])}]
    set y [expr {round($sum_y / [llength $loads])}]
    if {[in_column $x $y $column_east $column_south]} {
      if {$column_east - $x < $y - $column_south} {
        set x [expr {$column_east + $margin}]
      } else {
        set y [expr {$column_south - $margin}]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    set changed 1
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 944 "clock_column_return: $moved clock buffers moved out of the store column to their loads"
