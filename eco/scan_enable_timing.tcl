set constraints $::env(CONSTRAINTS)
set table_file $::env(TABLE)
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow corners.tcl]

# PARASITICS
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  if {[info exists ::env(KEEP_SPEF)]} {
    set ::keep_spef $::env(KEEP_SPEF)
  }
  source [file join [file dirname [info script]] .. flow extraction.tcl]
}

# MODE
# The ECO's shift SDC leaves scan_en free, so every SE pin and clock gate test enable is timed from the port.
set ::clock_tree_built 1
read_sdc $constraints/shift.sdc

# SCAN ENABLE PINS
set enable_pins {}
foreach pin [get_pins -quiet */SE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    lappend enable_pins $pin
  }
}
if {[llength $enable_pins] < 1000} {
  error "only [llength $enable_pins] SE pins found"
}

# WORST PATH OF EACH PIN
# One path per pin and corner, for setup and for hold. A pin that no path reaches is untimed, and fails.
set slacks [dict create]
foreach corner {slow fast} {
  foreach {kind check} {max setup min hold} {
    set path_ends [find_timing_paths -path_delay $kind -scenes $corner -to $enable_pins \
      -group_path_count [expr {2 * [llength $enable_pins]}] -endpoint_path_count 1]
    foreach path_end $path_ends {
      set pin [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      set key $pin,$check,$corner
      if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 0]} {
        dict set slacks $key [list $slack [get_full_name [get_property $path_end startpoint]]]
      }
    }
  }
}

set untimed {}
set rows {}
foreach pin $enable_pins {
  set name [get_full_name $pin]
  set row [list $name [get_property [get_cells -of_objects $pin] ref_name]]
  foreach check {setup hold} {
    foreach corner {slow fast} {
      if {![dict exists $slacks $name,$check,$corner]} {
        lappend untimed "$name ($check, $corner)"
        lappend row nan
      } else {
        lappend row [format %.2f [lindex [dict get $slacks $name,$check,$corner] 0]]
      }
    }
  }
  lappend rows $row
}
set file [open $table_file w]
puts $file "pin\tmaster\tsetup_slow_ps\tsetup_fast_ps\thold_slow_ps\thold_fast_ps"
foreach row [lsort -index 0 $rows] {
  puts $file [join $row \t]
}
close $file

# SUMMARY
set columns {setup_slow 2 setup_fast 3 hold_slow 4 hold_fast 5}
foreach {figure column} $columns {
  set values [lsort -real [lmap row $rows {
    set value [lindex $row $column]
    if {$value eq "nan"} continue
    set value
  }]]
  set below [llength [lmap value $values {if {$value >= 0} continue; set value}]]
  puts [format "RESULT se_%s_worst_ps = %.1f" $figure [lindex $values 0]]
  puts [format "RESULT se_%s_below_zero = %d" $figure $below]
}
puts "RESULT se_pins = [llength $rows]"
puts "RESULT se_untimed = [llength $untimed]"

# WORST PATHS
# The full clock paths of the worst hold and setup pins at each corner, for the record.
foreach corner {slow fast} {
  foreach {kind check} {min hold max setup} {
    report_checks -path_delay $kind -scenes $corner -to $enable_pins -group_path_count 3 \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
  }
}

set failed 0
if {[llength $untimed]} {
  puts "ERROR: [llength $untimed] SE pin checks have no path, for example [lrange $untimed 0 4]"
  set failed 1
}
# With REQUIRE_MET set, a negative slack anywhere fails the run.
if {[info exists ::env(REQUIRE_MET)]} {
  set missed {}
  foreach row $rows {
    foreach {check column} {setup_slow 2 setup_fast 3 hold_slow 4 hold_fast 5} {
      if {[lindex $row $column] ne "nan" && [lindex $row $column] < 0} {
        lappend missed "[lindex $row 0] $check [lindex $row $column]"
      }
    }
  }
  if {[llength $missed]} {
    puts "ERROR: [llength $missed] SE pin checks below 0 ps, for example [lrange $missed 0 2]"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "table of [llength $rows] SE pins written to $table_file"
