# nothing placed, routed or pinned in the north-east notch, and the notch closed on every layer; reads CHECK_ODB
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the outline's notch: x 0.6S..S, y 0.55S..S
set die [$block getDieArea]
set side [expr {[$die xMax] - [$die xMin]}]
set notch [list [expr {[$die xMin] + round(0.60 * $side)}] [expr {[$die yMin] + round(0.55 * $side)}] \
  [$die xMax] [$die yMax]]
lassign $notch nx0 ny0 nx1 ny1

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL notch: $text"
}

proc inside {x0 y0 x1 y1} {
  global nx0 ny0 nx1 ny1
  return [expr {min($x1, $nx1) > max($x0, $nx0) && min($y1, $ny1) > max($y0, $ny0)}]
}

proc inside_rect {rect} {
  return [inside [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc covers {rect} {
  global nx0 ny0 nx1 ny1
  return [expr {[$rect xMin] <= $nx0 && [$rect yMin] <= $ny0 && [$rect xMax] >= $nx1 && [$rect yMax] >= $ny1}]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

puts "notch: x [um $nx0]..[um $nx1] um, y [um $ny0]..[um $ny1] um"

# cells, memories and rows
foreach inst [$block getInsts] {
  if {[inside_rect [$inst getBBox]]} {
    fail "instance [$inst getName] ([[$inst getMaster] getName]) lies in it"
  }
}
foreach row [$block getRows] {
  if {[inside_rect [$row getBBox]]} {
    fail "row [$row getName] reaches into it"
  }
}

# pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] {
      if {[inside_rect $rect]} {
        fail "pin [$bterm getName] lies on its edge"
      }
    }
  }
}

# supply and signal wiring
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[inside_rect $sbox]} {
        fail "supply shape of [$net getName] on [[$sbox getTechLayer] getName] lies in it"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "" && [inside {*}$box]} {
      fail "wiring of net [$net getName] reaches into it"
    }
  }
}

# closed: a hard placement blockage and an obstruction on every routing layer
set placement_closed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set placement_closed 1
  }
}
if {!$placement_closed} {
  fail "no hard placement blockage covers it"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set closed 0
  foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    if {[$rect getTechLayer] eq $layer && [covers $rect]} {
      set closed 1
    }
  }
  if {!$closed} {
    fail "no obstruction covers it on [$layer getName]"
  }
}

if {[llength $failures]} {
  puts "notch: FAIL ([llength $failures] findings)"
  exit 1
}
puts "notch: PASS"
exit 0
