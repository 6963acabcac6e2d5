lassign $argv folder
set modes [lrange $argv 1 end]

proc read_table {file_name} {
  set figures [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] mode corner figure value
    dict set figures $mode,$corner,$figure $value
  }
  close $file
  return $figures
}

proc read_skew {file_name} {
  set figures [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^(clk_skew_\w+_(slow|fast)_ps) = ([-0-9.]+)$} $line -> key corner value]} {
      dict set figures $key $value
    }
  }
  close $file
  return $figures
}

# A figure that gets worse by more than the rounding of the tables is margin given away. For slack, lower is
# worse. For slew and skew, higher is worse.
set tolerance 0.05
set given_away 0
set rows {}
proc compare {label before after higher_is_worse} {
  set value_before [lindex $before 0]
  set value_after [lindex $after 0]
  set verdict ""
  if {$value_before eq "above" || $value_after eq "above"} {
    if {$value_before ne $value_after} {
      if {$value_after eq "above"} {
        set verdict "better"
      } else {
        set verdict "GIVEN AWAY"
        incr ::given_away
      }
    }
  } elseif {![string is double -strict $value_before] || ![string is double -strict $value_after]} {
    error "$label: unread figures '$before' and '$after'"
  } else {
    set change [expr {$value_after - $value_before}]
    if {$higher_is_worse} {
      set change [expr {-$change}]
    }
    if {$change < -$::tolerance} {
      set verdict "GIVEN AWAY"
      incr ::given_away
    }
  }
  puts [format "%-34s %-28s %-28s %s" $label $before $after $verdict]
}

puts [format "%-34s %-28s %-28s" "figure" "release 1.0" "ECO 1"]
foreach mode $modes {
  set before [read_table $folder/release_$mode.tsv]
  set after [read_table $folder/eco1_$mode.tsv]
  foreach corner {slow fast} {
    foreach figure {setup_ps hold_ps} {
      set name $figure
      # Release 1.0's shift holds scan_en at 1, so its SE pins are untimed there: the ECO's shift is compared
      # without them, and the SE pins on their own below. With scan_en free the ECO's shift also times the
      # capture paths, so its reference is the worse of release 1.0's shift and capture.
      set reference [dict get $before $mode,$corner,$figure]
      if {$mode eq "shift"} {
        set name [string map {_ps _without_se_ps} $figure]
        set capture [dict get [read_table $folder/release_capture.tsv] capture,$corner,$figure]
        if {[string is double -strict $capture] && ![string is double -strict $reference] || \
            [string is double -strict $capture] && $capture < $reference} {
          set reference "$capture (capture)"
        }
      }
      compare "$mode $corner $name" $reference [dict get $after $mode,$corner,$name] 0
    }
  }
  compare "$mode worst_slew_ps" [dict get $before $mode,both,worst_slew_ps] [dict get $after $mode,both,worst_slew_ps] 1
}

set before [read_table $folder/release_eco1_shift.tsv]
set after [read_table $folder/eco1_shift.tsv]
foreach corner {slow fast} {
  foreach figure {setup_ps hold_ps hold_endpoints_below_0} {
    puts [format "%-34s %-28s %-28s %s" "shift, scan_en free, $corner $figure" \
      [dict get $before shift,$corner,$figure] [dict get $after shift,$corner,$figure] ""]
  }
}

set skew_before [read_skew $folder/release/clock_skew.txt]
set skew_after [read_skew $folder/eco1/clock_skew.txt]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set key clk_skew_${mode}_${corner}_ps
    compare "skew $mode $corner" [dict get $skew_before $key] [dict get $skew_after $key] 1
  }
}

if {$given_away} {
  puts "ERROR: the ECO gives away $given_away margins of release 1.0"
  exit 1
}
puts "no margin of release 1.0 given away"
