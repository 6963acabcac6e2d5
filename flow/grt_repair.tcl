set build $::env(FLOW_BUILD)
read_db $build/5_1_hold.odb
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
global_route -congestion_iterations 50

# DESIGN RULES AFTER THE HOLD BUFFERS
# The hold buffers of the previous stage left 93 pins over the slew limit at SS after routing, the worst at
# 0.454 ns (runs/clean-pass.rst). Two tries of this repair at the end of that stage stopped with EST-0104, in a
# session that had read four SDCs and routed incrementally, so it runs here in a session of its own in the
# order of the global-route stage, with the case analysis lifted.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins mbist.running_reg/QN]
# The margin is 30%: with 20% three nets of 43 to 80 loads and the scan_out[7] port net met the limit on
# global-route estimates and came out of detailed routing at up to 342 ps against 320 at SS (runs/pick-pass.rst).
repair_design -slew_margin 30
read_sdc constraints/func.sdc
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_repair_congestion.rpt
check_placement -verbose

write_db $build/5_1_repair.odb

# REPORT
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
