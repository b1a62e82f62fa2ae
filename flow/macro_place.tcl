# places the 12 memories and their keep-outs; reads the floorplan database, writes placed macros and blockages
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set fft_master RM_IHPSG13_2P_256x32_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist

# channel and band widths from the floorplan plan
# Every wire into or out of a pair runs east-west in its channel (run P6). With Metal5 closed over the banks'
# interiors, 100 um channels lacked one east-west track on every gcell row of channels 1 and 2 (49 units of
# overflow, run P21b), and 110 um left 4 (P22).
set store_channel [expr {[info exists ::env(STORE_CHANNEL_UM)] ? $::env(STORE_CHANNEL_UM) : 110.0}]
set store_pair_gap 20.0
set store_channel_halo 10.0
# FFT band: about 0.14 mm2 of butterfly, capture and peak logic at the placer's 60% density over the 703 um banks'
# width, plus both 40 um pin-edge keep-outs (run P11: a 190 um band left half the butterfly south of bank 1)
set fft_band 420.0
set pin_edge_halo 40.0
set side_halo 5.0

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [floorplan::to_um [$master getWidth]] [floorplan::to_um [$master getHeight]]]
}

# The SRAM pins are 0.26 um squares on the pin edge, and the router reaches a pin only where a horizontal track
# (0.42 um pitch from the die's origin) crosses it. A macro moves by less than a track, away from the edge that it
# is flush with (away = up or down), until a track runs through its pin row.
proc pin_track_y {inst y orient away} {
  set pitch [floorplan::to_dbu 0.42]
  set depth [floorplan::to_dbu 0.26]
  set row [expr {$orient in {MX R180} ? [[$inst getMaster] getHeight] - $depth : 0}]
  set base [floorplan::to_dbu $y]
  set directions [dict get {up {1} down {-1} either {1 -1}} $away]
  for {set step 0} {$step < $pitch} {incr step 5} {
    foreach direction $directions {
      set low [expr {$base + $row + $direction * $step}]
      if {int(ceil(double($low) / $pitch)) * $pitch <= $low + $depth} {
        return [floorplan::to_um [expr {$base + $direction * $step}]]
      }
    }
  }
  utl::error FLW 901 "[$inst getName]: no track crosses its pin row"
}

proc place {inst x y orient {away either}} {
  set y [pin_track_y $inst $y $orient $away]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# hard placement keep-out around a macro: left bottom right top margins in microns, clipped to the core
proc keep_out {inst margins} {
  lassign [floorplan::core] cx0 cy0 cx1 cy1
  lassign $margins left bottom right top
  set box [$inst getBBox]
  set x0 [expr {max($cx0, [floorplan::to_um [$box xMin]] - $left)}]
  set y0 [expr {max($cy0, [floorplan::to_um [$box yMin]] - $bottom)}]
  set x1 [expr {min($cx1, [floorplan::to_um [$box xMax]] + $right)}]
  set y1 [expr {min($cy1, [floorplan::to_um [$box yMax]] + $top)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

proc require {insts count what} {
  if {[llength $insts] != $count} {
    utl::error FLW 900 "expected $count $what, found [llength $insts]"
  }
}

lassign [floorplan::core] core_x0 core_y0 core_x1 core_y1
lassign [floorplan::notch] notch_x0 notch_y0

set banks [floorplan::find_macros $store_master {^u_store\.gen_bank\[\d+\]\.u_bank\.u_macro$}]
set fft_banks [floorplan::find_macros $fft_master {^u_fft\.u_bank[01]\.u_macro$}]
set table_a [floorplan::find_macros $table_master {^u_sincos\.u_table_a\.u_macro$}]
set table_b [floorplan::find_macros $table_master {^u_sincos\.u_table_b\.u_macro$}]
require $banks 8 "snapshot store banks"
require $fft_banks 2 "FFT banks"
require $table_a 1 "sine/cosine table A"
require $table_b 1 "sine/cosine table B"

# snapshot store column
# Flush with the west and north core edges. Banks 2p and 2p+1 face each other across pair p's channel:
# the lower bank mirrored (pins up), the upper bank upright (pins down). Pair 0 is the lowest, by ingest.
lassign [macro_size [lindex $banks 0]] store_width store_height
set pair_height [expr {2 * $store_height + $store_channel}]
set column_bottom [expr {$core_y1 - 4 * $pair_height - 3 * $store_pair_gap}]
for {set pair 0} {$pair < 4} {incr pair} {
  set lower_y [expr {$column_bottom + $pair * ($pair_height + $store_pair_gap)}]
  set upper_y [expr {$lower_y + $store_height + $store_channel}]
  set lower [lindex $banks [expr {2 * $pair}]]
  set upper [lindex $banks [expr {2 * $pair + 1}]]
  place $lower $core_x0 $lower_y MX
  place $upper $core_x0 $upper_y R0 [expr {$pair == 3 ? "down" : "either"}]
  keep_out $lower [list 0 $side_halo $side_halo $store_channel_halo]
  keep_out $upper [list 0 $store_channel_halo $side_halo $side_halo]
  # The channel belongs to its pair. A soft blockage keeps other logic out during global placement, since a net
  # from one channel to another can only cross the banks on Metal5, which runs east-west. store_capture.tcl moves
  # the pair's cells in before detailed placement, which does not read soft blockages.
  set lower_top [floorplan::to_um [[$lower getBBox] yMax]]
  set upper_bottom [floorplan::to_um [[$upper getBBox] yMin]]
  create_blockage -soft -region [list $core_x0 [expr {$lower_top + $store_channel_halo}] \
    [expr {$core_x0 + $store_width}] [expr {$upper_bottom - $store_channel_halo}]]
  if {$pair < 3} {
    # the gap between back-to-back pairs is a routing corridor only
    set gap_y0 [floorplan::to_um [[$upper getBBox] yMax]]
    create_blockage -region [list $core_x0 $gap_y0 [expr {$core_x0 + $store_width + $side_halo}] \
      [expr {$gap_y0 + $store_pair_gap}]]
  }
}

# FFT banks under the notch, flush with the east core edge, facing across the butterfly band.
# Bank 0 is flush with the notch's south edge, pins down; bank 1 below the band, pins up.
lassign [macro_size [lindex $fft_banks 0]] fft_width fft_height
set fft_x [expr {$core_x1 - $fft_width}]
set bank0_y [expr {$notch_y0 - $fft_height}]
set bank1_y [expr {$bank0_y - $fft_band - $fft_height}]
place [lindex $fft_banks 0] $fft_x $bank0_y R0 down
place [lindex $fft_banks 1] $fft_x $bank1_y MX
keep_out [lindex $fft_banks 0] [list $side_halo $pin_edge_halo 0 0]
keep_out [lindex $fft_banks 1] [list $side_halo $side_halo 0 $pin_edge_halo]

# table B in the south-east corner, flush with the east and south core edges, pins up to refine
lassign [macro_size $table_b] table_width table_height
place $table_b [expr {$core_x1 - $table_width}] $core_y0 MX up
keep_out $table_b [list $side_halo 0 0 $pin_edge_halo]

# Table A under FFT bank 1, flush with the east core edge, pins down to refine. Placed centrally it sat among
# refine's rotator, whose wires crossed it (run P11); here the two macros form one obstruction at the east edge,
# refine lies between table A and table B, and gather's three lookups a detection come from the west.
lassign [macro_size $table_a] table_width table_height
set table_a_y [expr {$bank1_y - $side_halo - $table_height}]
place $table_a [expr {$core_x1 - $table_width}] $table_a_y R0 down
keep_out $table_a [list $side_halo $pin_edge_halo 0 $side_halo]
