# free registers inside a store channel (run P19 and this stage's first tree: the capture_q register of each pair,
# 1,100 um from its tree buffer, 438 ps of clock slew at slow) get a leaf buffer of their own at the channel's
# mouth before the tree is built, so that the tree stops east of the column; flow/clock_tree_balance.tcl times the
# buffer as a branch of its own; reads and writes the placed database
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [floorplan::block]
set banks [floorplan::find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$}]
set column_east 0
foreach bank $banks {
  set column_east [expr {max($column_east, [[$bank getBBox] xMax])}]
}
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set root [$block findNet clk_core]
set groups [dict create]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$x >= $column_east} {
    continue
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set y0 [[[lindex $banks [expr {2 * $pair}]] getBBox] yMax]
    set y1 [[[lindex $banks [expr {2 * $pair + 1}]] getBBox] yMin]
    if {$y >= $y0 && $y <= $y1} {
      dict lappend groups $pair $iterm
    }
  }
}
dict for {pair iterms} $groups {
  set leaf [odb::dbInst_create $block $leaf_master clock_channel_leaf_$pair]
  set net [odb::dbNet_create $block clock_channel_leaf_${pair}_clk]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $root
  [$leaf findITerm X] connect $net
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    set sum_y [expr {$sum_y + [lindex [$iterm getAvgXY] 2]}]
  }
  $leaf setLocation [expr {$column_east + [floorplan::to_dbu 20.0]}] [expr {$sum_y / [llength $iterms]}]
  $leaf setPlacementStatus PLACED
  utl::info FLW 968 "clock_channel_leaves: [$leaf getName] drives [llength $iterms] registers of channel $pair"
}
