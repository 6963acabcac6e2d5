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

# MBIST owns the macros, so their inputs come from the controller. The flop has only an inverted output, so
# QN is 0 while the controller runs.
set_case_analysis 0 [get_pins mbist.running_reg/QN]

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
