# setup and hold of the placed design in functional mode at both corners, placement parasitics;
# reads 3_place.odb and constraints/func.sdc, writes REPORTS_DIR/3_placed_timing.rpt
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
puts [exec grep -E "^(wns|tns|worst slack)" $report]
