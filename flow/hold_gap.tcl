set parasitics $::env(PARASITICS)
if {$parasitics ni {global_route extracted}} {
  error "PARASITICS is $parasitics, not global_route or extracted"
}
read_db $::env(ODB)
set threads [thread_count]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $threads

# CELLS
if {[info exists ::env(CELL_FILE)]} {
  set file [open $::env(CELL_FILE) w]
  puts $file "instance\tmaster"
  foreach inst [[ord::get_db_block] getInsts] {
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $file
}

# PARASITICS
# Global-route estimates are made as flow/grt_hold.tcl makes them. The database keeps no routes, so the global
# route is run again with the stage's layer adjustments, and the SDC is read before the estimate. Routed wires
# are extracted as the final stage extracts them.
if {$parasitics eq "global_route"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  source [file join [file dirname [info script]] grt_layers.tcl]
  global_route -congestion_iterations 50 -verbose
} else {
  source [file join [file dirname [info script]] extraction.tcl]
}

# MODE
# The clocks are propagated only when clock_tree_built is set before the SDC is read. Shift is timed with
# scan_en left free, as the hold repair times it, since OpenSTA passes no clock edge through a clock gate whose
# test enable is held high.
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
}

# HOLD ENDPOINTS
# The corner is read only here, since corners.tcl and extraction.tcl loop over a global of the same name.
set corner $::env(CORNER)
set path_ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
set worst [dict create]
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 1]} {
    dict set worst $endpoint [list [get_full_name [get_property $path_end startpoint]] $slack]
  }
}
if {![dict size $worst]} {
  error "no hold endpoint timed in $mode at the $corner corner"
}

set rows {}
dict for {endpoint found} $worst {
  lappend rows [list $endpoint {*}$found]
}
set file [open $::env(TABLE) w]
puts $file "endpoint\tstartpoint\tslack_ps"
foreach row [lsort -real -index 2 $rows] {
  lassign $row endpoint startpoint slack
  puts $file [format "%s\t%s\t%.2f" $endpoint $startpoint $slack]
}
close $file
puts [format "hold endpoints in %s at the %s corner, %s parasitics: %d, worst %.1f ps" $mode $corner \
  $parasitics [llength $rows] [lindex [lsort -real -index 2 $rows] 0 2]]

# REPORT
report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {capacitance slew} -digits 1
