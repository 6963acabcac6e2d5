# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# CLK: RETURN PORTS
set outside [at_mean_arrival clk]
set return_inputs [get_ports {ret*_valid ret*_slot[*] ret*_sector ret*_data[*]}]
set_input_delay {*}$outside -max $return_budget $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs
set_output_delay {*}$outside -max $return_budget [get_ports {ret0_ready ret1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {ret0_ready ret1_ready}]

# CLK: REQUEST PORT
set request_inputs [get_ports {req_valid req_requester[*] req_txn[*] req_bypass}]
set request_outputs [get_ports {req_ready req_slot[*]}]
set_input_delay {*}$outside -max $request_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $request_budget $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# CLK: RELEASE PORT
set release_outputs [get_ports {rel_valid rel_data[*] rel_requester[*] rel_txn[*] rel_bypass}]
set_input_delay {*}$outside -max $release_budget [get_ports rel_ready]
set_input_delay {*}$outside -min 0 [get_ports rel_ready]
set_output_delay {*}$outside -max $release_budget $release_outputs
set_output_delay {*}$outside -min 0 $release_outputs

# CLK: SCAN PORTS
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# CFG_CLK: REGISTER PORT
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max $register_budget $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max $register_budget $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# TCK: TEST ACCESS PORT
set outside [at_mean_arrival tck]
set tap_budget [expr {0.4 * 20000}]
set_input_delay {*}$outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# The tester releases trst_n on a falling tck edge, so recovery and removal count from that edge.
set_input_delay {*}$outside -clock_fall -max $tap_budget [get_ports trst_n]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports trst_n]

# TCK TO CLK
# The MBIST start request enters clk through a two-flop synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_pins {mbist.start_sync.first_stage*/D}]
# Asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks tck] -to [get_pins {mbist.start_sync.first_stage*/D}]

# CLK TO TCK
# MBIST done and active return to tck through one two-flop synchronizer. Every change of the pair is one bit,
# because under rst_n active falls an edge before done.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {tap.status_sync.first_stage*/D}]
# Asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins {tap.status_sync.first_stage*/D}]

# The fail flags are taken at the edge that sets done and then held, so the synchronized done qualifies their capture.
set_max_delay 1176 -ignore_clock_latency -from [get_cells {mbist.fail_flags*}] -to [get_clocks tck]
# Asynchronous clocks, no hold check
set_false_path -hold -from [get_cells {mbist.fail_flags*}] -to [get_clocks tck]
