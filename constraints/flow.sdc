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
# Behind the free test mux the register block also runs on clk_core. In shift its ports have 0.0 ns of hold
# against the mean clk_core arrival, and the front end's clock reaches it later through the mux and its gate
# (run P26: -0.42 ns at slow), so that hold budget is given here on clk_core. Setup keeps the clk_csr budgets,
# since shift's 10.0 ns of 40.0 ns cannot be written against the functional period.
set_input_delay {*}$core_outside -min 0.0 -add_delay $csr_inputs
set_output_delay {*}$core_outside -min 0.0 -add_delay $csr_outputs
set_false_path -setup -from $csr_inputs -to [get_clocks clk_core]
set_false_path -setup -from [get_clocks clk_core] -to $csr_outputs

# shift-only paths
# scan_en and rst_n through the reset bypass switch in shift alone, where clk_core runs at 40.0 ns and every port has
# 10.0 ns of it. The flow bounds them by that budget (40.0 - 10.0 - 0.22 ns) rather than by the functional period,
# so that repair does not size the 7,200-load scan enable and reset trees for 7.30 ns. Sign-off's shift mode times
# scan_en to every scan select pin and clock gate test enable for setup and hold, and bounds rst_n by one shift
# period.
set_max_delay -ignore_clock_latency 29.78 -from [get_ports {scan_en rst_n}]
