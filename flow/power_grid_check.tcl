# static drop of VDD and VSS on the placed design at full-load activity, fed over the TopMetal1 pins;
# reads 3_place.odb, writes REPORTS_DIR/3_power_grid.rpt and fails above 3% of the supply on either net
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set corner fast
set supply 1.32
set limit_pct 3.0

# Full load: one detection per 256 cycles keeps every unit busy. Every net toggles in 0.2 of the cycles.
# Activity propagated from the inputs compounds through the adder and multiplier trees (a 0.2 input rate read
# 403 mW); the workload's own activity at sign-off replaces this estimate.
set_power_activity -global -activity 0.2
estimate_parasitics -placement
report_power -corner $corner

set report [open $::env(REPORTS_DIR)/3_power_grid.rpt w]
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner $corner
  set voltages $::env(REPORTS_DIR)/3_power_grid_$net.csv
  analyze_power_grid -net $net -corner $corner -voltage_file $voltages
  set worst 0.0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  set percent [expr {100.0 * $worst / $supply}]
  puts $report [format "%s worst static drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%)" $net [expr {1000 * $worst}] \
    $percent $supply $limit_pct]
  if {$percent > $limit_pct} {
    set failed 1
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_power_grid.rpt]
if {$failed} {
  utl::error FLW 920 "static drop over $limit_pct% of the supply"
}
