# the last setup violations, sized away on the extracted parasitics of the repaired route: a repeater far from a weak
# driver on a failing path moves to that driver; on each other path within 0.05 ns of failing, one driver a round
# takes a stronger cell of its family, until no change helps; drivers over their slew or capacitance limit are sized
# up or buffered; the changed cells are then legalized and their nets routed again. On a functional ECO's database
# only the cells that ROUTE_ECO_CELLS lists (the ECO stage's own) may change, since every other cell is frozen. Reads
# ROUTE_ECO_FROM with ROUTE_ECO_SDC (5_1_grt.sdc when unset) and the parasitics ROUTE_ECO_STEM_slow.spef and
# ROUTE_ECO_STEM_fast.spef extracted from it, writes ROUTE_ECO_STEM.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_FROM) [expr {[info exists ::env(ROUTE_ECO_SDC)] ? $::env(ROUTE_ECO_SDC) : "5_1_grt.sdc"}]
set stem $::env(ROUTE_ECO_STEM)

set allowed {}
if {[info exists ::env(ROUTE_ECO_CELLS)]} {
  set cell_file [open $::env(ROUTE_ECO_CELLS)]
  while {[gets $cell_file line] >= 0} {
    if {[regexp {^(\S+) \S+$} $line -> name]} {
      dict set allowed $name 1
    } elseif {$line ne ""} {
      utl::error FLW 996 "unparsed line in $::env(ROUTE_ECO_CELLS): $line"
    }
  }
  close $cell_file
  if {![dict size $allowed]} {
    utl::error FLW 997 "$::env(ROUTE_ECO_CELLS) lists no cell"
  }
  utl::info FLW 998 "route_eco: only the [dict size $allowed] cells of $::env(ROUTE_ECO_CELLS) may change"
}
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# the stronger cells of a driver's family, weakest first
proc stronger_cells {master} {
  if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> cell strength]} {
    return {}
  }
  set cells {}
  foreach size {2 4 8 16} {
    if {$size > $strength && [[ord::get_db] findMaster ${cell}_$size] ne "NULL"} {
      lappend cells ${cell}_$size
    }
  }
  return $cells
}

# Resizing keeps a net's extracted parasitics and changes only its pin capacitance, so no net is estimated here.
read_spef -corner slow $::env(RESULTS_DIR)/${stem}_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/${stem}_fast.spef
report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# A cell that is moved or added leaves its nets' extracted parasitics stale. Each such cell leaves the list of
# cells as they were, which makes the reroute legalize it and route its nets again.
set changed {}

# repeaters far from a weak driver
# On a path within 0.05 ns of failing, a buffer that is the only load of a weaker driver over 60 um away moves
# beside that driver, so that the buffer drives the long wire. Run P27: u_gather/_09766_ (sg13g2_xnor2_1, which has
# no stronger cell) drove 230 um of wire to u_gather/place28906 (sg13g2_buf_8) beside u_gather/qs_q[24], 0.575 ns
# of the 7.30 ns on the last failing path. A driver without a stronger cell whose only load is another cell over
# 100 um away gets a new buffer beside it after the sizing rounds (ECO 1 on P27: two sg13g2_nand3_1 cells each drove
# about 240 um of wire, 0.8 ns apiece, between the gradient register and the Doppler estimate adder).
proc cell_strength {master} {
  return [expr {[regexp {_(\d+)$} $master -> strength] ? $strength : 0}]
}

# a new sg13g2_buf_8 beside a driver, taking over the given loads of its output net
proc buffer_loads {driver output loads prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_buffer_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${prefix}_buffer_$index]
  set buffered [odb::dbNet_create $block ${prefix}_net_$index]
  set net [$output getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [$driver getLocation] driver_x driver_y
  $buffer setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The paths' clock networks are left alone: a pin that carries a clock is skipped. Reading that property lapses
# the path objects (a crash in sta::Path::vertex on ECO 1 of P28), so every path's pins are listed first.
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05]
set path_pins [lmap end $ends {[$end path] pins}]
set path_drivers {}
foreach pins $path_pins {
  foreach pin $pins {
    if {[get_property $pin direction] eq "output" && [$pin instance] ne "NULL" &&
        ![llength [get_property $pin clocks]]} {
      lappend path_drivers [get_full_name [$pin instance]]
    }
  }
}
set moved {}
set repeated {}
set stale_names {}
foreach driver_name [lsort -unique $path_drivers] {
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    continue
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  set input [lsearch -inline -not [$net getITerms] $output]
  set buffer [$input getInst]
  set buffer_name [$buffer getName]
  set buffer_master [[$buffer getMaster] getName]
  set driver_master [[$driver getMaster] getName]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {double(abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)) / [$block getDbUnitsPerMicron]}]
  if {$buffer in $moved || ![regexp {^sg13g2_buf_\d+$} $buffer_master] ||
      [cell_strength $driver_master] >= [cell_strength $buffer_master] ||
      ([dict size $allowed] && ![dict exists $allowed $buffer_name])} {
    if {$distance > 100.0 && ![llength [stronger_cells $driver_master]] &&
        (![dict size $allowed] || [dict exists $allowed $driver_name])} {
      lappend repeated [list $driver $output $input $distance]
      lappend stale_names $driver_name
    }
    continue
  }
  if {$distance <= 60.0} {
    continue
  }
  $buffer setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
  $buffer setPlacementStatus PLACED
  lappend moved $buffer
  lappend changed $buffer_name
  utl::info FLW 989 [format "route_eco: %s (%s) moved %.0f um to its driver %s (%s)" \
    $buffer_name $buffer_master $distance $driver_name $driver_master]
}
utl::info FLW 988 "route_eco: [llength $moved] repeaters moved to their drivers, [llength $repeated] to be added"
lappend stale_names {*}[lmap buffer $moved {$buffer getName}]

# sizing rounds
# Paths through a moved repeater or a driver that gets one are left alone, since their parasitics are stale.
# The rounds run 0.05 ns inside the setup target, since the reroute of the resized cells moves the slack a little
# (an added clock uncertainty, taken out again after them). On each failing path the drivers are tried from the
# slowest output transition down, each at its stronger cells from the weakest, and the first change that lowers
# the total negative slack (or, with none left, raises the worst slack) keeps it. Sizing one driver up loads the
# one before it: without that test, the worst slack went from -0.029 to -0.058 ns over nine rounds on run P26's
# database. A change that takes hold at fast below zero is undone too.
set margin 0.05
set_clock_uncertainty -setup [expr {0.22 + $margin}] [all_clocks]
set resized {}
set tried [dict create]
proc setup_figures {} {
  return [list [sta::total_negative_slack -max] [sta::worst_slack -max] [sta::worst_slack -min]]
}
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $ends]} {
    break
  }
  # the path objects lapse once a cell changes or a pin's clocks are read, so every path's pins and candidates
  # are listed first
  set path_pins [lmap end $ends {[$end path] pins}]
  set lists {}
  foreach pins $path_pins {
    set candidates {}
    set through_moved 0
    foreach pin $pins {
      if {[$pin instance] ne "NULL" && [get_full_name [$pin instance]] in $stale_names} {
        set through_moved 1
      }
    }
    if {$through_moved} {
      lappend lists {}
      continue
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL" ||
          [llength [get_property $pin clocks]]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict size $allowed] && ![dict exists $allowed $name]} {
        continue
      }
      set master [get_name [[$pin instance] cell]]
      set slew [get_property $pin slew_max]
      foreach stronger [stronger_cells $master] {
        if {![dict exists $tried "$name $stronger"]} {
          lappend candidates [list $slew $name $master $stronger]
        }
      }
    }
    lappend lists [lsort -real -decreasing -index 0 $candidates]
  }
  set count [llength $ends]
  set kept 0
  foreach candidates $lists {
    foreach candidate $candidates {
      lassign $candidate slew name master stronger
      if {[dict exists $tried "$name $stronger"] || [get_name [[get_cells $name] cell]] ne $master} {
        continue
      }
      lassign [setup_figures] tns worst hold
      if {[replace_cell $name $stronger] != 1} {
        utl::error FLW 994 "$name could not take $stronger"
      }
      lassign [setup_figures] new_tns new_worst new_hold
      dict set tried "$name $stronger" 1
      set better [expr {$new_tns > $tns + 1e-5 || (abs($new_tns - $tns) <= 1e-5 && $new_worst > $worst + 1e-5)}]
      if {$better && $new_hold >= min($hold, 0.0)} {
        if {$name ni $resized} {
          lappend resized $name
        }
        incr kept
        break
      }
      if {[replace_cell $name $master] != 1} {
        utl::error FLW 994 "$name could not take $master back"
      }
    }
  }
  utl::info FLW 993 [format "route_eco: round %d, %d paths within %.2f ns, %d drivers sized up, worst slack %.3f ns" \
    $round $count $margin $kept [expr {[sta::worst_slack -max] + $margin}]]
  if {!$kept} {
    break
  }
}
set_clock_uncertainty -setup 0.22 [all_clocks]
utl::info FLW 995 "route_eco: [llength $resized] cells sized up"
report_worst_slack -max
report_worst_slack -min
report_tns

# Sizing is done, so the parasitics that go stale below no longer matter.

foreach entry $repeated {
  lassign $entry driver output input distance
  set buffer [buffer_loads $driver $output [list $input] repeater]
  lappend changed [$buffer getName]
  utl::info FLW 980 [format "route_eco: %s (sg13g2_buf_8) beside %s (%s) drives %s %.0f um away" [$buffer getName] \
    [$driver getName] [[$driver getMaster] getName] [[$input getInst] getName] $distance]
}

# drivers over their slew or capacitance limit on the extracted wires
# A driver takes the next stronger cell of its family. One without (run P27: u_fft/_882_, sg13g2_nand4_1 on 147 fF of
# u_fft/twiddle_index[4], slew 2.62 ns against 2.51 ns) gets an sg13g2_buf_8 beside it that takes over its loads.
# Report lines name the violating pins, loads as well as drivers, and any other line stops the stage.
proc report_pins {report} {
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$|^max slew$|^max capacitance$|^Pin\s+Limit\s+(Slew|Cap)\s+Slack\s*$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)$} $line -> inst_name pin_name]} {
      utl::error FLW 987 "unparsed line in the slew and capacitance report: $line"
    }
    lappend pins [list $inst_name $pin_name]
  }
  return $pins
}

# the cell that drives a reported pin's net
proc pin_driver {inst_name pin_name} {
  set block [ord::get_db_block]
  # hierarchical names: the report may escape their brackets where the database does not, or the other way round
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    utl::error FLW 986 "pin $inst_name/$pin_name of the slew and capacitance report is not in the database"
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 985 "[$net getName] of the slew and capacitance report has no cell driver"
  }
  return $driver
}

# a stronger cell for a driver, or a buffer for its loads; returns the changed cell's name, or nothing for a frozen
# cell
proc strengthen {driver} {
  global allowed
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  if {[dict size $allowed] && ![dict exists $allowed $name]} {
    utl::warn FLW 984 "route_eco: $name is over its slew or capacitance limit, not a cell of $::env(ROUTE_ECO_CELLS)"
    return ""
  }
  set stronger [lindex [stronger_cells $master] 0]
  if {$stronger ne ""} {
    if {[replace_cell $name $stronger] != 1} {
      utl::error FLW 994 "$name could not take $stronger"
    }
    utl::info FLW 983 "route_eco: $name from $master to $stronger for its extracted load"
    return $name
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  set buffer [buffer_loads $driver $output $loads electrical]
  utl::info FLW 982 "route_eco: [$buffer getName] (sg13g2_buf_8) drives the [llength $loads] loads of $name ($master)"
  return [$buffer getName]
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical_report [sta::redirect_string_end]
set drivers {}
foreach pin [report_pins $electrical_report] {
  set driver [pin_driver {*}$pin]
  if {$driver ni $drivers} {
    lappend drivers $driver
  }
}
foreach driver $drivers {
  set name [strengthen $driver]
  if {$name ne ""} {
    lappend changed $name
  }
}
utl::info FLW 981 "route_eco: [llength $drivers] drivers over their slew or capacitance limit"

# drivers near their slew or capacitance limit
# The violator report leaves out a pin that misses its limit by a hair: on run P35's route ECO it listed nothing,
# while u_store/gen_pair[0].u_pair/capture_q (sg13g2_sdfrbpq_1) drove 300.19 fF against 300 fF on the same
# parasitics, and sign-off failed it at 300.2 fF. The worst pin of each kind is taken from the full report until
# every pin keeps 1% of its limit.
set near_limit {}
foreach kind {max_capacitance max_slew} {
  while {[sta::${kind}_check_slack_limit] < 0.01} {
    sta::redirect_string_begin
    report_check_types -$kind
    set worst [report_pins [sta::redirect_string_end]]
    if {[llength $worst] != 1} {
      utl::error FLW 979 "the $kind report names [llength $worst] pins, not the worst one"
    }
    set driver [pin_driver {*}[lindex $worst 0]]
    if {$driver in $near_limit} {
      utl::warn FLW 978 "route_eco: [$driver getName] stays within 1% of its $kind limit"
      break
    }
    lappend near_limit $driver
    set name [strengthen $driver]
    if {$name eq ""} {
      break
    }
    lappend changed $name
  }
}
utl::info FLW 977 "route_eco: [llength $near_limit] drivers within 1% of their slew or capacitance limit"

# clock gates on long wires
# A clock gate (sg13g2_slgcp_1, the kit's only size) drives the first buffer of its branch. On run P35 the global
# router took u_ingest/data_clk 460 um west to the die edge and back (107 fF): the gate's output slew was 0.78 ns
# at slow, and the store write registers behind it were clocked 0.72 ns after the mean, over sign-off's port skew
# window of 0.5 ns. The next gate read 0.30 ns. A gate whose output slew exceeds 0.4 ns gets an sg13g2_buf_8
# beside it that takes over the wire.
set gate_slew_limit 0.4
set gate_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*lgcp_* $master] || ([dict size $allowed] && ![dict exists $allowed [$inst getName]])} {
    continue
  }
  set output [$inst findITerm GCLK]
  set slew [get_property [sta::find_pin [$inst getName]/GCLK] slew_max]
  if {$slew <= $gate_slew_limit} {
    continue
  }
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  set buffer [buffer_loads $inst $output $loads clock_gate]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  lappend gate_buffers $buffer
  lappend changed [$buffer getName]
  utl::info FLW 976 [format "route_eco: %s (sg13g2_buf_8) drives the branch of %s, whose output slew was %.2f ns" \
    [$buffer getName] [$inst getName] $slew]
}
utl::info FLW 975 "route_eco: [llength $gate_buffers] clock gates buffered"
foreach name $changed {
  dict unset before $name
}

# legalization of the changed cells, reroute, antennas and fill. With nothing changed, the Metal5 obstructions
# that the global route setup closed over the memories come out and the fill goes back (ECO 2 on P28: the 12
# obstructions stayed in the database, and sign-off read 26 Metal5 spacing and short violations against them).
if {[llength $resized] || [llength $changed]} {
  set reroute {}
  set obstructions {}
  set route_stem $stem
  source $::env(FLOW_SCRIPTS)/reroute_touched.tcl
} else {
  source $::env(FLOW_SCRIPTS)/open_memory_interiors.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
