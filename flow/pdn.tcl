# supply grid: Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 block pins; reads and writes the floorplan database

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps carry the block pins, a VDD and a VSS strap every 75.6 um, and feed the rails through via stacks.
# The cell area has no Metal5 straps: running along the rails, they cover the stacks of the other net's rails,
# which pdngen then cannot connect (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 34.8 -pitch 75.6 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grids
# Each memory's VDD!, VDDARRAY! and VSS! pins run upright on Metal4 across its whole height, about 11 um apart, and
# VDDARRAY! only over the part away from the pin edge. Metal5 straps in pairs, a VDD and a VSS strap every 28 um,
# cross them all, and at least two VDD straps cross VDDARRAY!. The signal pins sit on one edge, and a wire that
# comes over the memory on Metal5 reaches its pin along that edge. A strap there cuts it off (6 Metal5 shorts at
# the first strap 4 um inside the pin edge, run P18), so every strap keeps 12 um, about 28 Metal5 tracks, clear of
# the pin edge. Each memory and orientation gets its own grid, since pdngen counts the offset from the memory's
# lower edge to the first strap's centre.
set strap_width 2.0
set strap_spacing 12.0
set strap_pitch 28.0
set pin_band 12.0
set far_margin 1.0
set pins_down_orients {R0 MY}
set pins_up_orients {MX R180}
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $memory_masters} {
    lappend memory_masters [$master getName]
  }
}
if {[llength $memory_masters] != 3} {
  utl::error FLW 970 "expected 3 memory masters, found [llength $memory_masters]"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pair_step [expr {$strap_width + $strap_spacing}]
foreach name $memory_masters {
  set height [expr {double([[[ord::get_db] findMaster $name] getHeight]) / $dbu}]
  set straps [expr {int(floor(($height - $pin_band - $far_margin - $strap_width) / $pair_step)) + 1}]
  set pairs [expr {$straps / 2}]
  set down_offset [expr {$pin_band + $strap_width / 2}]
  set up_offset [expr {$height - $pin_band - $strap_width / 2 - (2 * $pairs - 1) * $pair_step}]
  foreach {side orients offset} [list down $pins_down_orients $down_offset up $pins_up_orients $up_offset] {
    define_pdn_grid -name memories_${name}_$side -macro -voltage_domains CORE -grid_over_boundary \
      -cells [list $name] -orient $orients
    add_pdn_stripe -grid memories_${name}_$side -layer Metal5 -width $strap_width -spacing $strap_spacing \
      -pitch $strap_pitch -offset [format %.3f $offset] -number_of_straps $pairs
    add_pdn_connect -grid memories_${name}_$side -layers {Metal4 Metal5}
    add_pdn_connect -grid memories_${name}_$side -layers {Metal5 TopMetal1}
  }
}
