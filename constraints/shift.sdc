# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_csr -period 40.0 [get_ports clk_csr]

# test pins
# Scan shift: the test clock mux puts the register block on clk_core, so clk_csr stops at the mux and every chain
# shifts on one clock. scan_en is left free and timed as data, so that its tree to every scan flop's select pin and
# every clock gate's test enable meets the port budget for setup and hold; the functional paths are timed with it
# at the shift period.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk_core]

# every port against the shift clock
set data_inputs [get_ports {rst_n snap_valid snap_last snap_data[*] snap_desc[*] res_ready csr_req csr_we csr_addr[*]
  csr_wdata[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$shift_outside -max 10.0 $data_inputs
set_input_delay {*}$shift_outside -min 0.0 $data_inputs
set data_outputs [get_ports {snap_ready res_valid res_data[*] csr_ack csr_rdata[*] scan_out[*]}]
set_output_delay {*}$shift_outside -max 10.0 $data_outputs
set_output_delay {*}$shift_outside -min 0.0 $data_outputs

# reset
# test_mode bypasses the reset synchronizers, so rst_n reaches every flop directly. It is asynchronous and held
# inactive by the tester while chains shift: bounded by one shift period, with no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
