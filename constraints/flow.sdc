source constraints/func.sdc

# test pins
# The flow times shift paths in the functional clocks: with scan_en and test_mode free, chain links and the
# test clock mux's clk_core branch get hold repair alongside functional paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# test_mode changes only while both clocks are stopped; freed here for the clock mux alone, its paths through
# the reset and clock bypass muxes are not timed as data.
set_false_path -from [get_ports test_mode]

# register port
# Behind the free test mux the register block also runs on clk_core, where its port budgets, set against
# clk_csr (and against the 40 ns clock in shift), do not apply.
set_false_path -from [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_ports {csr_ack csr_rdata[*]}]
