set build $::env(FLOW_BUILD)
read_db $build/4_cts.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]
read_setup_slack $build/4_cts_setup_slack.txt

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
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

write_db $build/5_0_hold.odb
