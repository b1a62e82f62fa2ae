# parasitics of the routed block, one file a corner; reads HANDOFF_ODB, TECH_LEF and RCX_RULES, writes
# HANDOFF_SPEF_STEM_CORNER.spef for each corner in HANDOFF_CORNERS
read_db $::env(HANDOFF_ODB)

# cut resistances
# The database carries the platform's estimate settings for the vias. The extraction takes the technology LEF's
# values instead, as the flow's own extraction before route repair does.
proc lef_cut_resistances {path} {
  set resistances {}
  set layer ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp "^END\\s+$layer\$" $line]} {
      set layer ""
    }
  }
  close $channel
  return $resistances
}

set tech [ord::get_db_tech]
set resistances [lef_cut_resistances $::env(TECH_LEF)]
if {![dict size $resistances]} {
  error "handoff_spef: $::env(TECH_LEF) gives no cut resistance"
}
dict for {layer ohms} $resistances {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "handoff_spef: the database has no layer $layer"
  }
  puts "handoff_spef: $layer [$tech_layer getResistance] -> $ohms ohm"
  $tech_layer setResistance $ohms
}

# extraction
# The rules are nominal. Each corner scales the extracted capacitance, coupling and to ground, by the flow's
# factor: 1.12 at slow, 1.00 at typical, 0.88 at fast. adjust_rc takes each factor against the extracted values,
# not against the last adjustment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

foreach corner $::env(HANDOFF_CORNERS) {
  set factor [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(HANDOFF_SPEF_STEM)_$corner.spef
}
