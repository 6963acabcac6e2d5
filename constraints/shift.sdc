# CLOCKS
# The tester drives clk and cfg_clk at one period and phase, so paths between them are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan mode: the reset synchronizers are bypassed and the macro outputs blocked.
set_case_analysis 1 [get_ports scan_mode]

# SCAN ENABLE
# scan_en is left free, so that its change between shift and capture is timed as data into every SE pin and
# clock gate test enable, within the tester's budget on the scan ports. The functional and scan data paths are
# then timed at the shift clocks as well.

# PORT BUDGETS
# Every port faces the tester, which drives and samples at 40% of the shift period.
set tester_budget [expr {0.4 * 10000}]
set return_budget $tester_budget
set request_budget $tester_budget
set release_budget $tester_budget
set register_budget $tester_budget
set scan_budget $tester_budget
source [file join [file dirname [info script]] interfaces.sdc]

# RESETS
set_input_delay {*}[at_mean_arrival clk] -max $tester_budget [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -max $tester_budget [get_ports cfg_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports cfg_rst_n]
