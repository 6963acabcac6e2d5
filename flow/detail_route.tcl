set build $::env(FLOW_BUILD)
read_db $build/5_1_repair.odb
source [file join [file dirname [info script]] corners.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

source [file join [file dirname [info script]] fill.tcl]
global_connect
check_placement -verbose

# DETAILED ROUTE
# Twelve threads peaked at 40 GB of the machine's 48 on the first global route, so no more are given.
set_thread_count 12
# A violation report after every iteration shows where the router is stuck while it runs.
detailed_route -droute_end_iter 64 \
  -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas

write_db $build/5_2_route.odb
