# writes the die, core, blockages, macros and standard cells of a database as boxes in um, one per line
# reads env CHECK_ODB, writes env BOXES_OUT
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set out [open $::env(BOXES_OUT) w]

proc box_line {out kind box unit} {
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

box_line $out die [$block getDieArea] $unit
box_line $out core [$block getCoreArea] $unit
foreach blockage [$block getBlockages] {
  box_line $out blockage [$blockage getBBox] $unit
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox] $unit
  } elseif {[$master isCore] && ![string match "*fill*" [$master getName]]} {
    box_line $out cell [$inst getBBox] $unit
  }
}
close $out
