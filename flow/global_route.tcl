set build $::env(FLOW_BUILD)
read_db $build/5_0_hold.odb
source [file join [file dirname [info script]] corners.tcl]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

source [file join [file dirname [info script]] grt_layers.tcl]

# GLOBAL ROUTE
estimate_parasitics -placement
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose

# DESIGN RULES ON ROUTED ESTIMATES
# Design rules are repaired with the case analysis lifted, so that scan_en, scan_mode and the MBIST selects are
# repaired too. Slew is repaired to 20% below the limit: after the ECO pass's detailed routing, sign-off found
# 229 pins over the 0.32 ns limit at SS, the worst at 0.406 ns (27% over), where this repair had left none on
# global-route estimates (runs/eco-pass.rst).
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins mbist.running_reg/QN]
repair_design -slew_margin 20
read_sdc constraints/func.sdc

# SETUP BY SIZING
# Setup is repaired here, before detailed routing, by sizing and threshold swaps on the worst fifth of the
# failing endpoints. Pessimism removal is off during the repair, as in the ECO stage. Scan flops may be sized:
# the worst paths after this global route started at x1 scan flops driving 16 fF with 200 ps of slew.
set sta_crpr_enabled 0
repair_timing -setup -sequence sizeup,vt_swap,swap -skip_last_gasp -repair_tns 20

# MBIST SETUP BY SIZING
# With the mbist SDC's case analysis the MBIST clock gate's enable is constant, and OpenSTA passes no clock
# through it, so the MBIST paths into the macros went unrepaired until the ECO (-339.8 ps at sign-off in the
# freeze pass). With the case on the controller's running flop lifted they are timed as sign-off times them,
# and the same repair runs on them, as in the ECO (runs/eco-pass.rst). Not yet run in this stage.
read_sdc constraints/mbist.sdc
unset_case_analysis [get_pins mbist.running_reg/QN]
repair_timing -setup -sequence sizeup,vt_swap,swap -skip_last_gasp -repair_tns 20
read_sdc constraints/func.sdc
set sta_crpr_enabled 1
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
# The func setup slack by pin on these estimates pays for the hold buffers of the next stage.
source [file join [file dirname [info script]] setup_budget.tcl]
write_setup_slack $build/5_1_grt_setup_slack.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
