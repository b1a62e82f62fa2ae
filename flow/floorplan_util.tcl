# shared floorplan geometry: reads the die, core and notch from the database and the outline variables
namespace eval floorplan {
  proc block {} {
    return [ord::get_db_block]
  }

  proc dbu {} {
    return [[block] getDbUnitsPerMicron]
  }

  proc to_um {value} {
    return [expr {double($value) / [dbu]}]
  }

  proc to_dbu {value} {
    return [expr {round($value * [dbu])}]
  }

  # core box in microns: x0 y0 x1 y1
  proc core {} {
    set box [[block] getCoreArea]
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }

  proc die {} {
    set box [[block] getDieArea]
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }

  # the notch in die coordinates, from the outline's fractions of the side
  proc notch {} {
    lassign [die] x0 y0 x1 y1
    set side [expr {$x1 - $x0}]
    return [list [expr {$x0 + $::env(OUTLINE_NOTCH_X) * $side}] [expr {$y0 + $::env(OUTLINE_NOTCH_Y) * $side}] $x1 $y1]
  }

  # instance name with hierarchy separators and escapes made uniform: u_store.gen_bank[0].u_bank.u_macro
  proc plain_name {inst} {
    return [string map {/ . \\ {}} [$inst getName]]
  }

  # macros of one master whose plain names match a regular expression, sorted by name
  proc find_macros {master pattern} {
    set found {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set name [plain_name $inst]
      if {[regexp $pattern $name]} {
        lappend found [list $name $inst]
      }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
  }

  proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
  }
}
