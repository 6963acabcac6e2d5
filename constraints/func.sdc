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

# Functional traffic: the macros take the datapath's inputs, not the MBIST controller's. The flop has only an
# inverted output, so QN is 1 while the controller is idle.
set_case_analysis 1 [get_pins mbist.running_reg/QN]

# TEST POINTS
# The parity flops of the macro inputs are read only through the scan-mode read-data mux, which scan_mode 0
# holds on the macro side here, so no register of this mode samples them. Their capture is timed in capture mode.
set_false_path -to [get_cells {alloc.test_point_reg banks*.data_bank.g_half*.test_point_q_reg}]

# SCAN DATA INPUTS
# A scan flop takes SI only while SE is high, and scan_en holds every SE low in this mode, so no path into SI
# is functional. The Liberty of the scan flops has no condition on the SI checks, so they are cut within each
# clock. The SI pins exist once the scan flops are swapped in, after global placement.
set scan_data_inputs [get_pins -quiet */SI]
if {[llength $scan_data_inputs]} {
  foreach clock {clk cfg_clk} {
    set_false_path -from [get_clocks $clock] -through $scan_data_inputs -to [get_clocks $clock]
  }

  # Where a chain passes between clk and cfg_clk, the SI path is bounded like any other crossing.
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -through $scan_data_inputs -to [get_clocks cfg_clk]
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -through $scan_data_inputs -to [get_clocks clk]
  # Asynchronous clocks, no hold check
  set_false_path -hold -from [get_clocks clk] -through $scan_data_inputs -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -through $scan_data_inputs -to [get_clocks clk]
}

# PORT BUDGETS
set return_budget 470
set request_budget 530
set release_budget 590
set register_budget 2000
set scan_budget [expr {0.4 * 1176}]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
