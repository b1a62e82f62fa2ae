# the flow's own timing of the finished block, on parasitics extracted as sign-off extracts them, for the
# comparison with sign-off's slack; reads 6_final.odb, writes 6_final_timing.txt in the reports folder
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# cut resistances from the technology LEF (parasitics.tcl); capacitance 1.12 at slow and 0.88 at fast
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/6_final_fast.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final_fast.spef

set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
foreach corner {slow fast} {
  puts $report "$corner setup [format %.3f [sta::worst_slack -max -corner $corner]]"
  puts $report "$corner hold [format %.3f [sta::worst_slack -min -corner $corner]]"
}
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 3
