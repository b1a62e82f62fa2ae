# timing repair once the tree is built, with port budgets counted from the mean clock arrival;
# reads and writes the clock tree database
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
