# setup slack of the refiner's update path, from the step registers and from every register to the estimate
# registers, at the one corner in CORNERS; reads SLACK_ODB, SLACK_SPEF (placement estimates when it is empty) and
# the files of SLACK_SDC, writes SLACK_OUT
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
foreach sdc_file $::env(SLACK_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty SLACK_SPEF]} {
  read_spef $::env(SLACK_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

proc pins_of {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend pins [get_pins "[$inst getName]/$pin"]
    }
  }
  if {![llength $pins]} {
    error "update_path_slack: no register matches $pattern"
  }
  return $pins
}

set steps [pins_of {^u_newton/step_[ud]_q\\\[} CLK]
set estimates [pins_of {^u_newton/u_estimate/[ud]\\\[} D]
set out [open $::env(SLACK_OUT) w]
foreach {label from} [list "step registers" $steps "any register" {}] {
  set args [list -path_delay max -to $estimates -group_path_count 1]
  if {[llength $from]} {
    lappend args -from $from
  }
  set path [lindex [find_timing_paths {*}$args] 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "update path from $label: slack [format %.3f $slack] ns, $start to $end"
  puts "update_path_slack: from $label: slack [format %.3f $slack] ns, $start to $end"
  report_checks {*}$args -format full_clock_expanded -digits 3
}
close $out
