# counts the pins that each tie cell master drives in the synthesized netlist, since the floorplan's
# repair_tie_fanout gives every such pin its own tie cell; reads 1_synth.odb, writes FLOW_BUILD/tie_loads.txt
read_db $::env(RESULTS_DIR)/1_synth.odb
set loads {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    dict incr loads $master [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
}
set out [open $::env(FLOW_BUILD)/tie_loads.txt w]
foreach master {sg13g2_tielo sg13g2_tiehi} {
  puts $out "$master [expr {[dict exists $loads $master] ? [dict get $loads $master] : 0}]"
}
close $out
