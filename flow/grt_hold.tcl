set build $::env(FLOW_BUILD)
read_db $build/5_1_grt.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]
read_setup_slack $build/5_1_grt_setup_slack.txt

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::clock_tree_built 1

# HOLD ON GLOBAL-ROUTE ESTIMATES
# The hold stage buffers on placement estimates, which differ from the routed wires. On the global-route
# estimates of an earlier database whose hold stage had left no endpoint below its margins, 244 endpoints in
# shift and capture were still short (-31.2 ps), and two rounds a mode here with the same margins left 2 (-5.6
# ps), with 837 buffers in 19 minutes (runs/clean-pass.rst). The global route is run again in this session, with
# the global-route stage's layer adjustments, since its routes are not kept in the database, and the SDCs are
# read in the hold stage's order in a session of their own, since the func SDC cuts the paths into SI.
# The buffers are paid from the func setup slack that the global-route stage measured on its own estimates.
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -congestion_iterations 50
global_route -start_incremental
set ::hold_buffer_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold_buffer_(\d+)$} [$inst getName] -> number] && $number >= $::hold_buffer_count} {
    set ::hold_buffer_count [expr {$number + 1}]
  }
}
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
repair_scan_hold 15 2 -global_routing
read_sdc constraints/capture.sdc
repair_mode_hold capture 10 2 -global_routing
read_sdc constraints/mbist.sdc
repair_mode_hold mbist 10 2 -global_routing
read_sdc constraints/func.sdc
repair_mode_hold func 10 2 -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_hold_congestion.rpt
check_placement -verbose

write_db $build/5_1_hold.odb

# REPORT
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
