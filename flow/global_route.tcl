set build $::env(FLOW_BUILD)
read_db $build/4_cts.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]
read_setup_slack $build/4_cts_setup_slack.txt

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::clock_tree_built 1

# SCAN PATH HOLD
# The SDCs accumulate in one session, and the func SDC cuts the paths into SI, which shift times. So the test
# modes are read first and func last. Shift is repaired with scan_en left free, since OpenSTA passes no clock
# edge through a clock gate whose test enable is held high.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
repair_scan_hold 15 3 -placement

# HOLD IN CAPTURE, MBIST AND FUNC
# Buffers go in on placement estimates, with a margin for the change to routed parasitics.
read_sdc constraints/capture.sdc
repair_mode_hold capture 10 4 -placement
read_sdc constraints/mbist.sdc
repair_mode_hold mbist 10 4 -placement
read_sdc constraints/func.sdc
repair_mode_hold func 10 4 -placement
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Cells put in or moved by hand leave the parasitic estimates inconsistent (EST-0104) until they are estimated
# again, which incremental routing does not allow.
estimate_parasitics -placement
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose

# DESIGN RULES ON ROUTED ESTIMATES
# Design rules are repaired with the case analysis lifted, so that scan_en, scan_mode and the MBIST selects are
# repaired too. Setup is left to the routed database, where the extracted parasitics decide it.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins mbist.running_reg/QN]
repair_design
read_sdc constraints/func.sdc
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_incremental.rpt
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing unless the rules change.
repair_antennas
check_antennas

write_db $build/5_1_grt.odb

# REPORT
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
