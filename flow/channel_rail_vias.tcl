# rail feeds in the store channels (POST_PDN_TCL); reads and writes the floorplan database
# Every wire of a store channel runs east-west to the channel's mouth, on Metal3 and Metal5. The core grid feeds
# the rails by via stacks from Metal1 to TopMetal1 under every strap, and each stack takes those layers' tracks
# for the width of the strap. Run P22's global routing overflowed by 4 units on Metal5 at x 756 to 763 um in store
# channel 2, under the VDD strap nearest the mouth, where the channel's demand is highest. In the channels only
# every second stack of each net is kept, counted from the mouth, so that the strap nearest the mouth has none. A
# rail is then fed every 151.2 um instead of 75.6 um, which adds well under 1 mV of drop at the channels' load.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [floorplan::block]
set banks [floorplan::find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$}]
if {[llength $banks] != 8} {
  utl::error FLW 980 "expected 8 snapshot store banks, found [llength $banks]"
}

set removed 0
for {set pair 0} {$pair < 4} {incr pair} {
  set lower [[lindex $banks [expr {2 * $pair}]] getBBox]
  set upper [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
  set x0 [$lower xMin]
  set x1 [$lower xMax]
  set y0 [$lower yMax]
  set y1 [$upper yMin]

  # the stacks of each net in the channel, by strap
  foreach net_name {VDD VSS} {
    set columns [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
          continue
        }
        # the stack's vias and its landing pads between the rail and the strap
        if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} {
          continue
        }
        dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $box
      }
    }
    if {[dict size $columns] < 2} {
      utl::error FLW 981 "store channel $pair: [dict size $columns] rail stacks of $net_name found"
    }

    set rank 0
    foreach x [lsort -integer -decreasing [dict keys $columns]] {
      if {$rank % 2 == 0} {
        foreach box [dict get $columns $x] {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
      incr rank
    }
  }
}
utl::info FLW 982 "channel rail vias: $removed shapes removed from the store channels' rail stacks"
