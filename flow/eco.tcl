set build $::env(FLOW_BUILD)
read_db $build/5_2_route.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]
read_setup_slack $build/5_2_route_setup_slack.txt
source [file join [file dirname [info script]] trim_rails.tcl]
set block [ord::get_db_block]

# RAILS
# The grid's M1 and M2 rails are cut back from the macros before the router's last pass sees them.
trim_rails_at_macros 1.0

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set ::clock_tree_built 1

# PARASITICS
# The routed wires are extracted with the platform's rules, as sign-off extracts them.
source [file join [file dirname [info script]] extraction.tcl]

# NETS BEFORE THE CHANGE
# A net is rerouted when its pins change. The pins of every signal net are recorded here and compared after
# the edits, so that only those nets lose their wires.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins $block]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# The hold stage's buffers are named hold_buffer_0 and up, and the ECO's are numbered after the last of them.
set ::hold_buffer_count 0
foreach inst [$block getInsts] {
  if {[regexp {^hold_buffer_(\d+)$} [$inst getName] -> number] && $number >= $::hold_buffer_count} {
    set ::hold_buffer_count [expr {$number + 1}]
  }
}
puts "hold buffers from earlier stages: $::hold_buffer_count"

# HOLD IN EVERY MODE
# The test modes are read first and func last, as in the global-route stage. One round per mode, on the
# extracted parasitics, with a margin of 5 ps. The setup slack that pays for each buffer was measured on the
# routed and extracted wires, so the reserve kept against estimation error falls from 40 ps to 5 ps here:
# the return-data port registers have 52 to 59 ps of setup and up to 25 ps of hold to find at the fast corner.
set ::setup_reserve_ps 5
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
repair_mode_hold shift 5 1 ""
read_sdc constraints/capture.sdc
repair_mode_hold capture 5 1 ""
read_sdc constraints/mbist.sdc
repair_mode_hold mbist 5 1 ""
read_sdc constraints/tap.sdc
repair_mode_hold tap 5 1 ""
unset_case_analysis [get_ports trst_n]
read_sdc constraints/func.sdc
repair_mode_hold func 5 1 ""

# DESIGN RULES
# Slew, capacitance and fanout on the extracted wires, with the case analysis lifted as in the global-route
# stage.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins mbist.running_reg/QN]
repair_design -slew_margin 10
read_sdc constraints/func.sdc

# SETUP BY SIZING
# Only cells on the failing paths change size or threshold. Pessimism removal is switched off during the repair,
# which makes each timing update about thirty times faster on this block and overstates the misses by about 25
# ps, so the repair works with that much margin. The count of changes is bounded to keep the reroute small.
set sta_crpr_enabled 0
repair_timing -setup -sequence sizeup,vt_swap,swap -skip_last_gasp -max_iterations 100

# MBIST SETUP BY SIZING
# With the mbist SDC's case analysis, the MBIST clock gate's enable is constant and OpenSTA passes no clock
# through it, so the flow saw none of the MBIST registers' paths that sign-off times (-339.8 ps on the write
# data into the data macros, through a chain of eleven slew buffers that placement's repair strung along the
# die). With the case on the controller's running flop lifted, both the functional and the MBIST sources of
# the macro inputs are timed, and the same bounded sizing and threshold repair runs on them. Rebuffering
# (unbuffer, buffer) fails on the routed database here (RSZ-0075 on every driver), so it is not asked for.
read_sdc constraints/mbist.sdc
unset_case_analysis [get_pins mbist.running_reg/QN]
report_worst_slack -max -digits 1
repair_timing -setup -sequence sizeup,vt_swap,swap -skip_last_gasp -max_iterations 100
report_worst_slack -max -digits 1
read_sdc constraints/func.sdc
set sta_crpr_enabled 1

# LEGALIZE AND REROUTE
detailed_placement
set pins_after [net_pins $block]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$changed} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set before [expr {[dict exists $places_before [$inst getName]] ? [dict get $places_before [$inst getName]] : ""}]
      if {$before ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "nets rerouted: $touched"
global_route -end_incremental -congestion_report_file $build/5_3_congestion.rpt
set_thread_count 12
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
set_thread_count 8

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas

write_db $build/5_3_eco.odb

# REPORT
source [file join [file dirname [info script]] extraction.tcl]
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
