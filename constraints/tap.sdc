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

# TAP access: the macros stay with the datapath. The flop has only an inverted output, so QN is 1 while the
# controller is idle.
set_case_analysis 1 [get_pins mbist.running_reg/QN]

# TAP access: the controller is out of Test-Logic-Reset, so its data registers are timed without trst_n.
set_case_analysis 1 [get_ports trst_n]

# TEST POINTS
# The parity flops of the macro inputs are read only through the scan-mode read-data mux, which scan_mode 0
# holds on the macro side here, so no register of this mode samples them. Their capture is timed in capture mode.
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
