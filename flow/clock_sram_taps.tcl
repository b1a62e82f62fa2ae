# SRAM clock pins off the tree before it is built: each store channel's two banks get a buffer of their own at the
# channel's mouth, each FFT bank's two ports and each table one beside their pins, with its input left open, so
# that the tree builder neither balances the SRAMs to the registers nor crosses the store banks to reach them;
# flow/clock_sram_hang.tcl hangs the buffers on the built tree; reads and writes the placed database
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [floorplan::block]
# a channel's tap drives its pins over 400 um of channel: sg13g2_buf_8 there gave 154 ps at typical (E9)
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set channel_master [[ord::get_db] findMaster sg13g2_buf_16]
set offset [floorplan::to_dbu 8.0]
set column_east 0
foreach bank [floorplan::find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$}] {
  set column_east [expr {max($column_east, [[$bank getBBox] xMax])}]
}

# tap name and its clock pins, grouped by the spot that they share
set spots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [floorplan::plain_name $inst]
  if {[regexp {u_store\.gen_bank\[(\d+)\]} $name -> bank]} {
    set spot channel_[expr {$bank / 2}]
  } else {
    set spot [string map {. _} [regsub {^u_(\w+)\.u_(\w+)\..*$} $name {\1_\2}]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" && [$net getName] eq "clk_core"} {
      dict lappend spots $spot $iterm
    }
  }
}
if {[dict size $spots] != 8} {
  utl::error FLW 961 "clock_sram_taps: expected 8 SRAM clock spots, found [dict size $spots]"
}

dict for {spot iterms} $spots {
  set master [expr {[string match channel_* $spot] ? $channel_master : $tap_master}]
  set tap [odb::dbInst_create $block $master clock_sram_tap_$spot]
  set net [odb::dbNet_create $block clock_sram_tap_${spot}_clk]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  # at the channel's mouth, or outside the macro off its pin edge
  set box [[[lindex $iterms 0] getInst] getBBox]
  if {[string match channel_* $spot]} {
    set x [expr {$column_east + $offset}]
  } else {
    if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
      set y [expr {[$box yMax] + $offset}]
    } else {
      set y [expr {[$box yMin] - $offset}]
    }
  }
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  utl::info FLW 962 [format "clock_sram_taps: %s drives %d SRAM clock pins from %.1f %.1f" [$tap getName] \
    [llength $iterms] [floorplan::to_um $x] [floorplan::to_um $y]]
}
