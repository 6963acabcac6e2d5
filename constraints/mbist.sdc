# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan mode off
set_case_analysis 0 [get_ports scan_mode]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# The controller's running flag is left free. It rises when a run starts, which may be during traffic, and falls
# when the run ends, both at speed, and it clears the sticky fail bits and drives the traffic units' reset and
# the port gates. So this mode times its paths, and the macro inputs from the controller and from the datapath.

# TEST POINTS
# The parity flops of the macro inputs are read only through the scan-mode read-data multiplexers and the next
# SI, so no register, macro input or port depends on them while scan_mode and scan_en are 0. make
# test-point-proof proves that on the final netlist, where synthesis merged those multiplexers into the MBIST
# comparators and case analysis alone cannot resolve them. Their capture is timed in capture mode.
set_false_path -to [get_cells {alloc.test_point_reg banks*.data_bank.g_half*.test_point_q_reg}]

source [file join [file dirname [info script]] scan_inputs.sdc]

# PORT BUDGETS
set return_budget 470
set request_budget 530
set release_budget 590
set register_budget 2000
set scan_budget [expr {0.4 * 1176}]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
