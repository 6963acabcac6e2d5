set mode $::env(MODE)
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow corners.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$mode.sdc

# SE PINS
# In the ECO's shift mode scan_en is timed into every SE pin, which release 1.0's shift mode held constant, so
# the other endpoints are also given apart.
set enable_pins {}
foreach pin [get_pins -quiet */SE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    dict set enable_pins [get_full_name $pin] 1
  }
}

# WORST SLACK
set file [open $::env(TABLE) w]
foreach corner {slow fast} {
  foreach {kind check} {max setup min hold} {
    set worst ""
    set worst_other ""
    set below 0
    foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 100] {
      set slack [get_property $path_end slack]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {$slack < 0} {
        incr below
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {![dict exists $enable_pins $endpoint] && ($worst_other eq "" || $slack < $worst_other)} {
        set worst_other $slack
      }
    }
    foreach {name value} [list $check $worst ${check}_without_se $worst_other] {
      if {$value eq ""} {
        set value "above 100"
      } else {
        set value [format %.1f $value]
      }
      puts $file "$mode\t$corner\t${name}_ps\t$value"
    }
    puts $file "$mode\t$corner\t${check}_endpoints_below_0\t$below"
  }
}

# WORST SLEW
# Over both corners, against the limit that the tool applies to the worst pin
set slew [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
puts $file "$mode\tboth\tworst_slew_ps\t[format %.1f $slew]"
close $file
puts "margins of $mode written to $::env(TABLE)"
