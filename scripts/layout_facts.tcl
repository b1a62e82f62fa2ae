# dumps what the floorplan checks judge; reads CHECK_ODB, writes CHECK_FACTS (JSON)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc list_json {items} {
  return "\[[join $items ",\n  "]\]"
}

# edges of a master that carry signal pins, in its own orientation
proc pin_edges {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$mterm getBBox]
    if {[$rect yMin] == 0} { dict set edges bottom 1 }
    if {[$rect yMax] == $height} { dict set edges top 1 }
    if {[$rect xMin] == 0} { dict set edges left 1 }
    if {[$rect xMax] == $width} { dict set edges right 1 }
  }
  return [dict keys $edges]
}

proc single_output {inst} {
  set outputs {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {[llength $outputs] == 1 && $inputs == 1} {
    return [lindex $outputs 0]
  }
  return ""
}

# the next stop of a chain: the first scan data pin, else an output port, reached from a net through buffers
proc next_stop {net} {
  set queue [list $net]
  set seen {}
  set port ""
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && $port eq ""} {
        set port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      set output [single_output $inst]
      if {$output ne "" && [[$inst getMaster] getType] eq "CORE" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$port ne ""} {
    return [list port $port]
  }
  return {}
}

# follows a chain from scan_in[i] to the port that its last flop reaches
proc trace_chain {index} {
  global block
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list {} ""]
  }
  set net [$port getNet]
  set flops {}
  set visited {}
  while {$net ne "NULL"} {
    lassign [next_stop $net] kind stop
    if {$kind eq "port"} {
      return [list $flops $stop]
    }
    if {$kind ne "flop" || [dict exists $visited [$stop getName]]} {
      break
    }
    dict set visited [$stop getName] 1
    lappend flops [$stop getName]
    set net [[$stop findITerm Q] getNet]
  }
  return [list $flops ""]
}

# signal pins of a macro that no horizontal track crosses: the router finds no access to them
set pin_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]]
set track_y [$pin_tracks getGridY]
set track_first [lindex $track_y 0]
set track_step [expr {[lindex $track_y 1] - $track_first}]
proc off_track_pins {inst} {
  global track_first track_step
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$iterm getBBox]
    set track [expr {$track_first + int(ceil(double([$rect yMin] - $track_first) / $track_step)) * $track_step}]
    if {$track > [$rect yMax]} {
      incr count
    }
  }
  return $count
}

set instances {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "block" : ([$master isFiller] ? "filler" : "cell")}]
  set scan [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
  set floating 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
  lappend instances "{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"kind\": \"$kind\",\
\"scan\": $scan, \"floating_supply\": $floating, \"status\": \"[$inst getPlacementStatus]\", \"orient\": \"[$inst getOrient]\",\
\"box\": [box [$inst getBBox]], \"area\": [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]],\
\"off_track_pins\": [expr {[$master isBlock] ? [off_track_pins $inst] : 0}]}"
  if {[$master isBlock] && ![dict exists $masters [$master getName]]} {
    dict set masters [$master getName] "{\"pin_edges\": [list_json [lmap edge [pin_edges $master] {quote $edge}]]}"
  }
}

set rows [lmap row [$block getRows] {box [$row getBBox]}]
set blockages [lmap blockage [$block getBlockages] {
  format "{\"box\": %s, \"soft\": %s, \"max_density\": %s}" [box [$blockage getBBox]] \
    [expr {[$blockage isSoft] ? "true" : "false"}] [$blockage getMaxDensity]
}]
set obstructions [lmap obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  format "{\"layer\": %s, \"box\": %s}" [quote [[$rect getTechLayer] getName]] [box $rect]
}]
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] {
      lappend shapes "{\"layer\": [quote [[$rect getTechLayer] getName]], \"box\": [box $rect]}"
    }
  }
  lappend pins "{\"name\": [quote [$bterm getName]], \"io\": \"[$bterm getIoType]\", \"signal\": \"[$bterm getSigType]\",\
\"shapes\": [list_json $shapes]}"
}
# supply shapes over the memories on the signal layers Metal2 to Metal5 and their cuts
set signal_layers {Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
set memory_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
proc over_memory {sbox} {
  foreach rect $::memory_boxes {
    if {[$sbox xMax] > [$rect xMin] && [$sbox xMin] < [$rect xMax] && [$sbox yMax] > [$rect yMin] && [$sbox yMin] < [$rect yMax]} {
      return 1
    }
  }
  return 0
}
proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [lsort -unique [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]]
}
set supply_layers {}
set memory_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layers [list [[$sbox getTechLayer] getName]]
        dict incr supply_layers [lindex $layers 0]
      } else {
        set layers [via_layers $sbox]
      }
      set on_signal_layer [llength [lmap layer $layers {expr {$layer in $signal_layers ? $layer : [continue]}}]]
      if {$on_signal_layer && [over_memory $sbox]} {
        lappend memory_supply "{\"net\": [quote [$net getName]], \"layers\": [list_json [lmap layer $layers {quote $layer}]],\
\"box\": [box $sbox]}"
      }
    }
  }
}

set chains {}
for {set index 0} {$index < 8} {incr index} {
  lassign [trace_chain $index] flops end
  lappend chains "{\"scan_in\": \"scan_in\[$index\]\", \"end\": [quote $end], \"flops\": [list_json [lmap name $flops {quote $name}]]}"
}

set out [open $::env(CHECK_FACTS) w]
puts $out "{\"odb\": [quote $::env(CHECK_ODB)],"
puts $out "\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
puts $out "\"masters\": {[join [lmap {name text} $masters {format "%s: %s" [quote $name] $text}] ", "]},"
puts $out "\"supply_layers\": {[join [lmap {layer count} $supply_layers {format "%s: %d" [quote $layer] $count}] ", "]},"
puts $out "\"memory_supply\": [list_json $memory_supply],"
puts $out "\"rows\": [list_json $rows],"
puts $out "\"blockages\": [list_json $blockages],"
puts $out "\"obstructions\": [list_json $obstructions],"
puts $out "\"pins\": [list_json $pins],"
puts $out "\"chains\": [list_json $chains],"
puts $out "\"instances\": [list_json $instances]}"
close $out
puts "layout facts written to $::env(CHECK_FACTS)"
