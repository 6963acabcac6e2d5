set build $::env(FLOW_BUILD)
read_db $build/4_cts.odb
source [file join [file dirname [info script]] corners.tcl]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The func SDC cuts the paths into SI, which shift times, and a later SDC cannot undo that. So shift is read
# first and func last.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source [file join [file dirname [info script]] scan_hold.tcl]

# SCAN PATH HOLD
# The hold buffers of the scan paths go in before global routing, on placement estimates, in shift with
# scan_en left free, since OpenSTA passes no clock edge through a clock gate whose test enable is held high.
# Cells put in or moved by hand leave the parasitic estimates inconsistent (EST-0104) until they are estimated
# again, which incremental routing does not allow.
unset_case_analysis [get_ports scan_en]
repair_scan_hold 15 3 -placement
detailed_placement
estimate_parasitics -placement

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# Design rules are repaired with the case analysis lifted, so that scan_en, scan_mode and the MBIST selects are
# repaired too. Then setup and hold in func.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins mbist.running_reg/QN]
repair_design
read_sdc constraints/func.sdc
repair_timing -setup -repair_tns 5 -sequence unbuffer,vt_swap,sizeup,swap -skip_last_gasp
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_incremental.rpt
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing unless the rules change.
repair_antennas
check_antennas

write_db $build/5_1_grt.odb

# REPORT
read_sdc constraints/func.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
