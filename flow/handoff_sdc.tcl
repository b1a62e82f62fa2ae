# stand-alone constraints of one mode, as the timer holds them on the routed block; reads HANDOFF_ODB, the SPEF
# of each corner in CORNERS (HANDOFF_SPEF_STEM_CORNER.spef) and the files of HANDOFF_SDC, writes HANDOFF_SDC_OUT and the worst
# slack of each corner to HANDOFF_SLACK_OUT
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_STEM)_$corner.spef
}
report_parasitic_annotation

# The project's SDC takes its port budgets from the sign-off installation's procedures, which pick the register
# nearest the mean clock arrival at every loaded corner. The timer keeps the result as plain commands, with that
# register's clock pin as reference pin, so that the written file needs none of them.
set ::clock_tree_built 1
foreach sdc_file $::env(HANDOFF_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# slack as read here, for the check that reads the written file back
set figures [open $::env(HANDOFF_SLACK_OUT) w]
foreach corner $::env(CORNERS) {
  puts $figures "$corner setup [format %.4f [sta::worst_slack -max -corner $corner]]\
    hold [format %.4f [sta::worst_slack -min -corner $corner]]"
}
close $figures

set written $::env(HANDOFF_SDC_OUT).written
write_sdc -no_timestamp -digits 4 $written

set source_file [open $written]
set constraints [read $source_file]
close $source_file
if {[regexp -line {^\s*source\s} $constraints]} {
  error "handoff_sdc: the written constraints still source a file"
}
set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# $::env(DESIGN_NAME) revision $::env(HANDOFF_REVISION), mode $::env(HANDOFF_MODE): written by\
  flow/handoff_sdc.tcl from [join [lmap sdc_file $::env(HANDOFF_SDC) {file tail $sdc_file}] " and "] on the routed\
  database at corners $::env(CORNERS)"
puts -nonewline $out $constraints
close $out
file delete $written
