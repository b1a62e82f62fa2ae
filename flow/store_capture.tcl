# moves each store pair's capture registers and 4:1 selection that global placement left outside the pair's
# channel, or in its last 60 um by the mouth, onto the nearest part of the channel, at the banks' pins (DR-5);
# detailed placement then legalizes them.
# Reads and writes the resized placement.
# Regions would hold them there, but global placement counts every fixed instance and blockage of the core, the
# notch too, into a region's area and diverges (GPL-0304), and detailed placement then bars other cells from the
# channels, where the banks' address and write-data buffers belong.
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

  set members 0
  set moved 0
  set prefix "u_store.gen_pair\[$pair\].u_pair."
  foreach inst [$block getInsts] {
    if {[string first $prefix [floorplan::plain_name $inst]] != 0} {
      continue
    }
    incr members
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [clamp [$box xMin] $x0 [expr {$x1 - $width}]]
    set y [clamp [$box yMin] $y0 [expr {$y1 - $height}]]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$members == 0} {
    utl::error FLW 931 "no instance under $prefix for channel $pair"
  }
  utl::info FLW 932 "channel $pair: moved $moved of the $members cells of store pair $pair into it"
}
