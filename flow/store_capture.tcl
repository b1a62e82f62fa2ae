# moves each store pair's capture registers and 4:1 selection that global placement left outside the pair's
# channel, or in its last 60 um by the mouth, into the channel beside the pins that they reach (DR-5); detailed
# placement then legalizes them. The banks' tie cells are placed beside their pins in the same channel, and any
# other cell that repair left in a channel is moved east of its mouth.
# Reads and writes the resized placement.
# Regions would hold them there, but global placement counts every fixed instance and blockage of the core, the
# notch too, into a region's area and diverges (GPL-0304). Soft blockages keep other logic out of the channels
# during global placement instead (macro_place.tcl).
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [floorplan::block]
set channel_halo 10.0
# the channel's east end is the mouth, crowded by the banks' address and write-data buffers
set mouth_reserve 60.0
set banks [floorplan::find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$}]
if {[llength $banks] != 8} {
  utl::error FLW 930 "expected 8 snapshot store banks, found [llength $banks]"
}

proc clamp {value low high} {
  return [expr {max($low, min($value, $high))}]
}

for {set pair 0} {$pair < 4} {incr pair} {
  set lower [[lindex $banks [expr {2 * $pair}]] getBBox]
  set upper [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
  set halo [floorplan::to_dbu $channel_halo]
  set x0 [$lower xMin]
  set x1 [expr {[$lower xMax] - [floorplan::to_dbu $mouth_reserve]}]
  set y0 [expr {[$lower yMax] + $halo}]
  set y1 [expr {[$upper yMin] - $halo}]

  # A cell outside the channel goes to the mean x of the pins that it reaches in the pair (bank pins and cells
  # already in the channel), on the next of the channel's rows in turn. Clamping alone piles the cells on the
  # channel's corners, and detailed placement then pushes them out east of the mouth (run P11).
  set members 0
  set moved 0
  set row_pitch [floorplan::to_dbu 3.78]
  set rows [expr {max(1, ($y1 - $y0) / $row_pitch - 1)}]
  set prefix "u_store.gen_pair\[$pair\].u_pair."
  set reach_y0 [$lower yMin]
  set reach_y1 [$upper yMax]
  foreach inst [$block getInsts] {
    if {[string first $prefix [floorplan::plain_name $inst]] != 0} {
      continue
    }
    incr members
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[$box xMin] >= $x0 && [$box xMin] <= $x1 - $width && [$box yMin] >= $y0 && [$box yMin] <= $y1 - $height} {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] found other_x other_y
        if {$found && $other_x >= $x0 && $other_x < [$lower xMax] && $other_y >= $reach_y0 && $other_y <= $reach_y1} {
          set sum [expr {$sum + $other_x}]
          incr count
        }
      }
    }
    set x [expr {$count ? round($sum / $count) : $x1 - $width}]
    set x [clamp $x $x0 [expr {$x1 - $width}]]
    set y [expr {$y0 + (1 + $moved % $rows) * $row_pitch}]
    $inst setLocation $x $y
    incr moved
  }
  if {$members == 0} {
    utl::error FLW 931 "no instance under $prefix for channel $pair"
  }
  utl::info FLW 932 "channel $pair: moved $moved of the $members cells of store pair $pair into it"

  # the banks' tie cells go beside their pins, on the channel's row next to the bank's pin edge
  set ties 0
  foreach bank [list [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]]] {
    set pins_up [expr {$bank eq [lindex $banks [expr {2 * $pair}]]}]
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        set tie [$driver getInst]
        if {![$driver isOutputSignal] || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$tie getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [clamp $pin_x $x0 [expr {[$lower xMax] - $width}]]
        set y [expr {$pins_up ? $y0 : $y1 - $height}]
        $tie setLocation $x $y
        incr ties
      }
    }
  }
  utl::info FLW 933 "channel $pair: placed $ties tie cells of its banks beside their pins"

  # anything else that repair left in the channel moves east of the mouth, where the net can turn north
  set evicted 0
  set mouth_x [expr {[$lower xMax] + [floorplan::to_dbu 12.0]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string first $prefix [floorplan::plain_name $inst]] == 0
        || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$lower xMin] && $x < [$lower xMax] && $y >= [$lower yMax] && $y < [$upper yMin]} {
      $inst setLocation $mouth_x $y
      incr evicted
    }
  }
  utl::info FLW 934 "channel $pair: moved $evicted other cells east of its mouth"
}

# mouth buffers
# A net between a channel and a place outside the column that is not east of the mouth (ingest below the column,
# or another channel) can only run out through the mouth, far outside the box of its pins, and global routing then
# crosses the banks instead (run P11). A buffer east of the mouth splits such a net: the part in the channel on one
# side, the rest on the other, so that each part runs within its own box.
set column_east 0
foreach bank $banks {
  set column_east [expr {max($column_east, [[$bank getBBox] xMax])}]
}
set mouth_master [[ord::get_db] findMaster sg13g2_buf_4]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set mouth_buffers 0
for {set pair 0} {$pair < 4} {incr pair} {
  set lower [[lindex $banks [expr {2 * $pair}]] getBBox]
  set upper [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
  # the channel with the banks' pin rows on its edges
  set y0 [expr {[$lower yMax] - [floorplan::to_dbu 1.0]}]
  set y1 [expr {[$upper yMin] + [floorplan::to_dbu 1.0]}]
  set rows [expr {max(1, ($y1 - $y0) / [floorplan::to_dbu 3.78] - 2)}]
  set placed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set inside {}
    set outside {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set clock 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {$x < $column_east && $y >= $y0 && $y <= $y1} {
        lappend inside $iterm
      } else {
        lappend outside [list $iterm $x $y]
      }
    }
    if {$clock || ![llength $inside] || ![llength $outside]} {
      continue
    }
    # only a net with a pin outside this channel but within the column's width needs the mouth
    set trapped 0
    foreach entry $outside {
      lassign $entry iterm x y
      if {$x < $column_east + [floorplan::to_dbu 5.0]} {
        set trapped 1
      }
    }
    if {!$trapped || [llength [$net getBTerms]]} {
      continue
    }
    set driver_inside 0
    foreach iterm $inside {
      if {[$iterm isOutputSignal]} {
        set driver_inside 1
      }
    }
    set buffer [odb::dbInst_create $block $mouth_master store_mouth_$mouth_buffers]
    set split_net [odb::dbNet_create $block store_mouth_${mouth_buffers}_net]
    # the buffer drives whichever side lacks the driver
    set moved [expr {$driver_inside ? [lmap entry $outside {lindex $entry 0}] : $inside}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $split_net
    }
    set x [expr {$column_east + [floorplan::to_dbu [expr {12.0 + 6.0 * ($placed % 3)}]]}]
    set y [expr {$y0 + [floorplan::to_dbu 3.78] * (1 + ($placed / 3) % $rows)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect $vdd
    [$buffer findITerm VSS] connect $vss
    $buffer setDoNotTouch 1
    incr placed
    incr mouth_buffers
  }
  utl::info FLW 935 "channel $pair: $placed mouth buffers on nets to places outside the column's east side"
}
