# lists the supply grid of a database, one shape a line: every special wire and via of the supply nets on every
# layer, and the supply pins; reads GRID_ODB, writes GRID_OUT
# GRID_DAMAGE=1 first moves one TopMetal1 strap by 2 um and removes one via from the loaded copy, for the check's
# own failure test; the database file is not written
read_db $::env(GRID_ODB)
set block [ord::get_db_block]

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  error "supply_grid_list: no supply net in $::env(GRID_ODB)"
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# damaged copy
if {[info exists ::env(GRID_DAMAGE)] && $::env(GRID_DAMAGE) eq "1"} {
  set moved ""
  set removed ""
  foreach net $supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {$moved eq "" && ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          set moved $box
        } elseif {$removed eq "" && [$box isVia]} {
          set removed $box
        }
      }
    }
  }
  if {$moved eq "" || $removed eq ""} {
    error "supply_grid_list: no TopMetal1 strap or via to damage"
  }
  set swire [$moved getSWire]
  set layer [$moved getTechLayer]
  set shape [$moved getWireShapeType]
  set shift 2000
  odb::dbSBox_create $swire $layer [expr {[$moved xMin] + $shift}] [$moved yMin] \
    [expr {[$moved xMax] + $shift}] [$moved yMax] $shape
  puts "supply_grid_list: damage: strap [box_text $moved] on TopMetal1 moved by 2 um"
  puts "supply_grid_list: damage: via [box_text $removed] removed"
  odb::dbSBox_destroy $moved
  odb::dbSBox_destroy $removed
}

# special wiring
set out [open $::env(GRID_OUT) w]
set wires 0
set vias 0
foreach net $supply_nets {
  set name [$net getName]
  foreach swire [$net getSWires] {
    set kind [$swire getWireType]
    foreach box [$swire getWires] {
      set shape [$box getWireShapeType]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        puts $out "via $name $kind $shape [$via getName] [box_text $box]"
        incr vias
      } else {
        puts $out "wire $name $kind $shape [[$box getTechLayer] getName] [box_text $box]"
        incr wires
      }
    }
  }
}

# supply pins
set pins 0
foreach net $supply_nets {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin [$net getName] [$bterm getName] [[$box getTechLayer] getName] [box_text $box] [$bpin getPlacementStatus]"
        incr pins
      }
    }
  }
}
close $out
puts "supply_grid_list: [llength $supply_nets] supply nets, $wires wires, $vias vias, $pins pin shapes of $::env(GRID_ODB)"
