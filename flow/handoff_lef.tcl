# abstract view of the block, an L with supply pins on TopMetal1; reads HANDOFF_ODB, writes HANDOFF_LEF
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set microns [$block getDefUnits]

# supply pins
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "handoff_lef: the block has no $net pin"
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {"TopMetal1" ni $layers} {
    error "handoff_lef: $net has no pin shape on TopMetal1"
  }
}

# notch
# The database closes the north-east notch with routing obstructions on every layer, Metal1 to TopMetal2, which
# keep the block's own tools out of it. The top level places the radar-cube memory controller there, so the view
# leaves them out: its obstructions cover the L alone, and an OVERLAP polygon gives the outline.
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $notch]} {
  error "handoff_lef: the block has no obstruction in its north-east corner"
}
lassign $notch notch_x0 notch_y0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
        error "handoff_lef: pin [$bterm getName] reaches into the notch"
      }
    }
  }
}

proc to_microns {value} {
  return [format %.3f [expr {double($value) / $::microns}]]
}
lassign [lmap value [list [$die xMax] [$die yMax] {*}$notch] {to_microns $value}] width height notch_x notch_y
set outline "0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height"

# a rectangle's parts south of the notch and west of it
proc clip_to_l {x0 y0 x1 y1} {
  set parts {}
  if {$y0 < $::notch_y} {
    lappend parts [list $x0 $y0 $x1 [expr {min($y1, $::notch_y)}]]
  }
  if {$y1 > $::notch_y && $x0 < $::notch_x} {
    lappend parts [list $x0 [expr {max($y0, $::notch_y)}] [expr {min($x1, $::notch_x)}] $y1]
  }
  return $parts
}

set written $::env(HANDOFF_LEF).written
write_abstract_lef -bloat_occupied_layers $written

# obstructions over the L
# The bloated view covers the bounding box of the block's shapes on every occupied layer, notch included; each
# rectangle is cut to the L.
set source_file [open $written]
set lines [split [read $source_file] "\n"]
close $source_file
set result {}
set in_obstructions 0
set clipped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
    lappend result $line "    LAYER OVERLAP ;" "     POLYGON $outline ;"
    continue
  }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$x1 > $notch_x && $y1 > $notch_y} {
      incr clipped
    }
    foreach part [clip_to_l $x0 $y0 $x1 $y1] {
      lappend result "     RECT [join $part] ;"
    }
    continue
  }
  lappend result $line
}
set out [open $::env(HANDOFF_LEF) w]
puts -nonewline $out [join $result "\n"]
close $out
file delete $written
puts "handoff_lef: $clipped obstructions cut to the L, notch from x $notch_x um, y $notch_y um"
