set build $::env(FLOW_BUILD)
read_db $build/3_1_gpl.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_sdc constraints/func.sdc

# PORT BUFFERS AND DESIGN RULES
# Slew, capacitance and fanout must hold in every mode, but buffer_ports and repair_design pass over nets that
# case analysis holds constant: scan_en and scan_mode with thousands of loads, and the MBIST selects. The case
# analysis is lifted for these steps and the SDC is read again after them.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins mbist.running_reg/QN]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
read_sdc constraints/func.sdc
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
# Repair here only sizes, swaps thresholds and swaps pins, on the worst 5% of endpoints. With rebuffering
# and cloning it spent over 20 minutes on the first endpoint of the 70,000-cell netlist.
repair_timing -setup -repair_tns 5 -sequence unbuffer,vt_swap,sizeup,swap -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# WRITE
write_db $build/3_place.odb
write_verilog $build/3_place.v

# REPORT
estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
report_checks -path_delay max -corner slow -path_group clk -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
