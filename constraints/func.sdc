# clocks
create_clock -name clk_core -period 7.30 [get_ports clk_core]
create_clock -name clk_csr -period 20.0 [get_ports clk_csr]

# test pins
# Functional mode holds scan shift off and keeps the register block on its own clock behind the test clock mux.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set csr_outside [at_mean_arrival clk_csr]

# snapshot stream, west edge
set snap_inputs [get_ports {snap_valid snap_last snap_data[*] snap_desc[*]}]
set_input_delay {*}$core_outside -max 2.9 $snap_inputs
set_input_delay {*}$core_outside -min 0.0 $snap_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports snap_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports snap_ready]

# result stream, south edge
set_input_delay {*}$core_outside -max 3.65 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 3.65 $res_outputs
set_output_delay {*}$core_outside -min 0.0 $res_outputs

# register port, south edge, on the register clock
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$csr_outside -max 9.0 $csr_inputs
set_input_delay {*}$csr_outside -min 0.0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$csr_outside -max 9.0 $csr_outputs
set_output_delay {*}$csr_outside -min 0.0 $csr_outputs

# reset and test pins, south edge
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 3.65 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 3.65 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n asserts asynchronously and each domain releases it through its own 2-flop synchronizer,
# so its paths are bounded by one core period instead of being timed to an edge, and carry no hold check.
# The bound leaves the clock latency aside at capture, so the pin's 3.65 ns is given without the mean clock
# arrival: counted from it, each 0.1 ns of insertion took 0.1 ns from the bound (-0.42 ns at 3.03 ns of insertion).
set_input_delay -clock clk_core -max 3.65 [get_ports rst_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 7.30 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# register clock crossings
# Request and acknowledge cross through 2-flop synchronizers, and the held address, write data and read data are
# qualified by them. Each crossing is bounded by one core period, latency aside, and has no hold relation.
set_max_delay -ignore_clock_latency 7.30 -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 7.30 -from [get_clocks clk_core] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
