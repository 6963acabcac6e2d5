set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set model $::env(MODEL)
set scratch $views/scratch
source [file join [file dirname [info script]] views_corner.tcl]
source [file join [file dirname [info script]] views_model_common.tcl]
read_db $::env(ODB)

# CONSTRAINTS
# The mode's SDC as written for the hand-off, without its driving cells and with its port delays against the
# clock ports. A driving cell on an input would be counted into every arc of the model, the clock's included,
# and the integrating level adds its own drivers. The SDC's derates stay on for every figure below.
set model_sdc $scratch/model_write_${mode}_$corner.sdc
set file [open $model_sdc w]
puts $file [model_constraints $scratch/${mode}_model.sdc]
close $file
read_sdc $model_sdc
read_spef $views/kiviuq_rob_$corner.spef

# TOOL MODEL
# write_timing_model gives the ports with their capacitance, and which checks and clock tree paths each port
# has. It sets the SDC's derates aside while it times, so each of its values is replaced below by one timed
# with them. Its clock-to-output arcs carry only the latest arrival, and their load axis counts the block's own
# wire as outside load, so the outputs are timed again as well.
set tool_library $scratch/tool_${mode}_$corner.lib
write_timing_model -library_name $model -cell_name kiviuq_rob $tool_library
set file [open $tool_library]
set text [read $file]
close $file
set pins [liberty_pins $text]

set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name $clock] [get_full_name [get_property $clock sources]]
}
set inputs {}
set clock_pins {}
set outputs {}
foreach pin $pins {
  lassign $pin name from to
  set block [string range $text $from $to]
  if {[regexp {direction : output;} $block]} {
    lappend outputs $pin
  } elseif {[regexp {clock : true;} $block]} {
    lappend clock_pins $pin
  } elseif {[regexp {direction : input;} $block]} {
    lappend inputs $pin
  }
}
if {[llength $outputs] < 100 || [llength $inputs] < 100} {
  error "only [llength $inputs] inputs and [llength $outputs] outputs read from $tool_library"
}

# INPUT CHECKS
# An input's check against one edge of a clock is the worst over the registers that the edge captures: for
# setup the late data delay less the early clock insertion plus the library setup time, for hold the late
# insertion less the early data delay plus the hold time. These are the tool's formulas, here on paths timed
# with the derates, so a check holds the derated insertion of its own register and the model's slack equals
# the flat derated slack. The clock tree paths further down do not enter any check.
proc input_checks {port} {
  set checks [dict create]
  foreach transition {rise fall} {
    set path_ends [find_timing_paths -${transition}_from $port -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      if {[$path_end is_output_delay]} {
        dict set ::through [get_full_name $port],[get_full_name [$path_end pin]] 1
        continue
      }
      if {[$path_end target_clk] eq "NULL"} continue
      set edge [$path_end target_clk_edge]
      set path [$path_end path]
      set data [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
      set insertion [expr {[$path_end target_clk_delay] * 1e12}]
      set margin [expr {[$path_end margin] * 1e12}]
      if {[$path_end min_max] eq "max"} {
        set check setup
        set value [expr {$data - $insertion + $margin}]
      } else {
        set check hold
        set value [expr {$insertion - $data + $margin}]
      }
      set clock_port [dict get $::clock_ports [get_name [$edge clock]]]
      set type ${check}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
      set key [list $clock_port $type $transition]
      if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
        dict set checks $key $value
      }
    }
  }
  return $checks
}

proc check_groups {checks} {
  set groups ""
  foreach group [lsort -unique [lmap key [dict keys $checks] {lrange $key 0 1}]] {
    lassign $group clock_port type
    append groups "      timing() \{\n        related_pin : \"$clock_port\";\n        timing_type : $type;\n"
    foreach transition {rise fall} {
      if {[dict exists $checks [list $clock_port $type $transition]]} {
        set value [format %.4f [dict get $checks [list $clock_port $type $transition]]]
        append groups "        ${transition}_constraint(scalar) \{\n          values(\"$value\");\n        \}\n"
      }
    }
    append groups "      \}\n"
  }
  return $groups
}

# Inputs that reach an output without a register between are kept for the combinational arcs below.
set through [dict create]

# The tool's own groups are kept for comparison only. A group that one side has and the other lacks comes from
# launching at the SDC's clock here and at time zero in the tool, which exceptions from a clock tell apart.
set replaced [dict create]
set check_count 0
set tool_only {}
set derated_only {}
foreach pin $inputs {
  lassign $pin name from to
  set block [string range $text $from $to]
  set tool_groups [lsort -unique [regexp -all -inline {related_pin : "\w+";\s*timing_type : \w+;} $block]]
  set checks [input_checks [get_ports $name]]
  incr check_count [dict size $checks]
  set groups [check_groups $checks]
  set derated_groups [lsort -unique [regexp -all -inline {related_pin : "\w+";\s*timing_type : \w+;} $groups]]
  foreach group $tool_groups {
    if {$group ni $derated_groups} {
      lappend tool_only "$name [regsub -all {\s+} $group { }]"
    }
  }
  foreach group $derated_groups {
    if {$group ni $tool_groups} {
      lappend derated_only "$name [regsub -all {\s+} $group { }]"
    }
  }
  set head [string first "      timing() \{" $block]
  if {$head < 0} {
    set head [expr {[string length $block] - 1}]
    set block [string range $block 0 [expr {$head - 1}]]
    regsub {\s*$} $block "\n" block
  } else {
    set block [string range $block 0 [expr {$head - 1}]]
  }
  dict set replaced $name "$block$groups    \}"
}
puts "timing model $mode $corner: [llength $inputs] inputs, $check_count checks timed with derates"
foreach {label groups} [list "only in the tool's model" $tool_only "only with the SDC's clocks" $derated_only] {
  puts "check groups $label: [llength $groups]"
  foreach group [lrange $groups 0 19] {
    puts "  $group"
  }
}

# CLOCK TREE PATHS
# Each clock pin gets the derated insertion that report_clock_latency gives: the latest with the late derate as
# max_clock_tree_path and the earliest with the early derate as min_clock_tree_path. A positive unate path
# keeps the edge, a negative unate one inverts it.
foreach pin $clock_pins {
  lassign $pin name from to
  set clock [get_clocks -quiet [dict keys [dict filter $clock_ports value $name]]]
  if {[llength $clock] != 1} {
    error "clock port $name carries [llength $clock] clocks"
  }
  set report_file $scratch/model_latency_${mode}_${corner}_$name.txt
  report_clock_latency -clock $clock -digits 4 > $report_file
  set file [open $report_file]
  set report [read $file]
  close $file
  set network [dict create]
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> source_rf end_rf]} {
      set section $source_rf,$end_rf
    } elseif {$section ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) source latency} $line -> source_min source_max]} {
    } elseif {$section ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> latency_min latency_max]} {
      dict set network $section,min [expr {$latency_min - $source_min}]
      dict set network $section,max [expr {$latency_max - $source_max}]
      set section ""
    }
  }
  set block [string range $text $from $to]
  set tree_paths {}
  foreach group [liberty_timing_groups $block] {
    if {[regexp {timing_sense : (positive|negative)_unate;\s*timing_type : (min|max)_clock_tree_path;} $group -> sense kind]} {
      lappend tree_paths $sense $kind $group
    }
  }
  if {![llength $tree_paths]} {
    error "clock pin $name has no clock tree path in $tool_library"
  }
  set groups ""
  foreach {sense kind tables} $tree_paths {
    append groups "      timing() \{\n        timing_sense : ${sense}_unate;\n        timing_type : ${kind}_clock_tree_path;\n"
    foreach end_rf {rise fall} {
      if {![regexp "cell_$end_rf\\(" $tables]} continue
      set source_rf [expr {$sense eq "positive" ? $end_rf : ($end_rf eq "rise" ? "fall" : "rise")}]
      if {![dict exists $network $source_rf,$end_rf,$kind]} {
        error "report_clock_latency gives no $source_rf -> $end_rf latency for $name"
      }
      set value [format %.4f [dict get $network $source_rf,$end_rf,$kind]]
      append groups "        cell_$end_rf\(scalar\) \{\n          values(\"$value\");\n        \}\n"
    }
    append groups "      \}\n"
  }
  set head [string first "      timing() \{" $block]
  dict set replaced $name "[string range $block 0 [expr {$head - 1}]]$groups    \}"
}

# OUTPUT PORTS OF THE MODEL
# An output has at most one clocked arc in the tool's model, which names its clock and edge. In scan mode a
# reset input also reaches the handshake outputs through the bypassed reset synchronizers, and those arcs must
# be the ones that the paths from the inputs found. An output that no path reaches in the mode keeps no arc.
set timed_outputs {}
set untimed_outputs {}
set combinational [dict create]
foreach pin $outputs {
  lassign $pin name from to
  set block [string range $text $from $to]
  set arcs [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : (rising_edge|falling_edge);} $block]
  set paths [regexp -all -inline {related_pin : "(\w+)";\s*timing_sense : (\w+);\s*timing_type : combinational;} $block]
  if {[llength $arcs] > 3 || [regexp -all {related_pin} $block] != ([llength $arcs] + [llength $paths]) / 3} {
    error "output $name has [regexp -all {related_pin} $block] arcs in $tool_library, expected one clocked arc and combinational ones"
  }
  if {![llength $arcs] && ![llength $paths]} {
    lappend untimed_outputs $name
    continue
  }
  lappend timed_outputs [list $name [lindex $arcs 1] [lindex $arcs 2]]
  foreach {- input sense} $paths {
    dict set combinational $input,$name [list $input $name $sense]
  }
}
if {[lsort [dict keys $combinational]] ne [lsort [dict keys $through]]} {
  error "combinational arcs [lsort [dict keys $combinational]] in $tool_library, paths found [lsort [dict keys $through]]"
}
puts "timing model $mode $corner: [llength $untimed_outputs] outputs without an arc [lrange $untimed_outputs 0 19]"

# CLOCK EDGES
set edge_times [dict create]
foreach line [split [model_constraints $model_sdc] \n] {
  if {![regexp {^create_clock -name (\w+) -period ([0-9.]+)} $line -> clock period]} continue
  set waveform [list 0 [expr {$period / 2.0}]]
  if {[regexp {\-waveform \{([0-9.]+) ([0-9.]+)\}} $line -> rising falling]} {
    set waveform [list $rising $falling]
  }
  set clock_port [dict get $clock_ports $clock]
  dict set edge_times $clock_port rising_edge [lindex $waveform 0]
  dict set edge_times $clock_port falling_edge [lindex $waveform 1]
}
if {[dict size $edge_times] != [llength [all_clocks]]} {
  error "clock waveforms read for [dict keys $edge_times], expected [dict values $clock_ports]"
}

# OUTPUT TIMING BY LOAD
# Each output is timed at every point of the load axis with that load on the port and the SDC's derates on,
# so the table holds the block's wire and the pin's resistance as they are, and the late and early derated
# arrival. The axis leaves out the SDC's 10 fF on purpose, so that the model check also reads an interpolated
# value. The SPEF is read again after each change of load, because the port nets reduced at the previous load
# are kept otherwise: scan_out[0] then read 492.3 ps from 1.44 to 10 fF and 477.7 ps at 11.52 fF, where a fresh
# session reads 515.7 ps at 10 fF. A combinational arc takes the latest and the earliest delay from its input,
# with the pin's slews.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32}
set ports [get_ports [lmap output $timed_outputs {lindex $output 0}]]

# An input with a combinational arc is moved 100 ns away, late for max and early for min, so that the arrival
# at its outputs is the registers' alone and the clocked arcs do not take in the input's own delay. The
# combinational delays are taken from the paths themselves, which the move does not change. Without
# -add_delay the new delay replaces the SDC's, with it OpenSTA keeps both.
set moved [lsort -unique [lmap arc [dict values $combinational] {lindex $arc 0}]]
foreach line [split [model_constraints $model_sdc] \n] {
  if {![regexp {^set_input_delay \S+ (.*) \[get_ports \{?([^\]\}]+)\}?\]$} $line -> options names]} continue
  if {1 ni [lmap name $names {expr {$name in $moved}}]} continue
  if {[llength $names] != 1 || ![regexp -- {-(max|min)\M} $options -> kind]} {
    error "input delay not given for one port and one of max and min: $line"
  }
  regsub -- {\s-add_delay\M} $options {} options
  eval "set_input_delay [dict get {max -100000 min 100000} $kind] $options \[get_ports \{$names\}\]"
}
foreach name $moved {
  set pin [sta::get_port_pin [get_ports $name]]
  if {[get_property $pin arrival_max_rise] > -90000 || [get_property $pin arrival_min_rise] < 90000} {
    error "input delay of $name not moved"
  }
}

# The tool can leave out the clocked arc of an output that also has a combinational one. The launching clock
# and edge of such an arc are then read from the latest path, which now starts at a register.
set added {}
foreach output $timed_outputs {
  lassign $output name clock_port edge
  if {$clock_port ne ""} {
    lappend added $output
    continue
  }
  set arrival [get_property [sta::get_port_pin [get_ports $name]] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend added $output
    continue
  }
  set path_end [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set start [[$path_end path] start_path]
  if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$start tag] -> clock mark]
      || [llength [get_ports -quiet [get_full_name [$start pin]]]]} {
    error "$name: latest path from [get_full_name [$start pin]] ([$start tag]) starts at no register"
  }
  lappend added [list $name [dict get $clock_ports $clock] [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]]
  puts "timing model $mode $corner: clocked arc of $name added from [get_full_name [$start pin]]"
}
set timed_outputs $added
set timing [dict create]
set senses [dict create]
foreach load $loads {
  set_load -pin_load $load $ports
  read_spef $views/kiviuq_rob_$corner.spef
  foreach output $timed_outputs {
    lassign $output name clock_port edge
    set pin [sta::get_port_pin [get_ports $name]]
    foreach kind {max min} {
      foreach transition {rise fall} {
        set slew [get_property $pin slew_${kind}_$transition]
        if {![string is double -strict $slew]} {
          error "$name has no $kind $transition slew at $load fF ($slew)"
        }
        dict lappend timing $name,$kind,$transition,slew [format %.4f $slew]
        if {$clock_port eq ""} continue
        set arrival [get_property $pin arrival_${kind}_$transition]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "$name has no $kind $transition arrival at $load fF ($arrival)"
        }
        set edge_time [dict get $edge_times $clock_port $edge]
        dict lappend timing $name,$kind,$transition,delay [format %.4f [expr {$arrival - $edge_time}]]
      }
    }
  }
  foreach arc [dict values $combinational] {
    lassign $arc input name sense
    set delays [dict create]
    foreach from_rf {rise fall} {
      foreach to_rf {rise fall} {
        foreach path_end [find_timing_paths -${from_rf}_from [get_ports $input] -${to_rf}_to [get_ports $name] \
            -path_delay min_max -group_path_count 2 -endpoint_path_count 1] {
          set path [$path_end path]
          set kind [$path_end min_max]
          set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
          if {![dict exists $delays $kind,$to_rf]
              || ($kind eq "max" ? $delay > [dict get $delays $kind,$to_rf] : $delay < [dict get $delays $kind,$to_rf])} {
            dict set delays $kind,$to_rf $delay
          }
          dict set senses $input,$name,$from_rf,$to_rf 1
        }
      }
    }
    foreach kind {max min} {
      foreach transition {rise fall} {
        if {![dict exists $delays $kind,$transition]} {
          error "no $kind $transition path from $input to $name at $load fF"
        }
        dict lappend timing $input,$name,$kind,$transition,delay [format %.4f [dict get $delays $kind,$transition]]
      }
    }
  }
}

# The unateness found must be the tool's.
foreach arc [dict values $combinational] {
  lassign $arc input name sense
  switch -- [lmap pair {rise,rise fall,fall rise,fall fall,rise} {dict exists $senses $input,$name,$pair}] {
    {1 1 0 0} {set derated_sense positive_unate}
    {0 0 1 1} {set derated_sense negative_unate}
    default {set derated_sense non_unate}
  }
  if {$derated_sense ne $sense} {
    error "$input to $name is $derated_sense here and $sense in $tool_library"
  }
}

# LIBRARIES
# Both libraries hold the same derated checks and clock tree paths. The late library takes the latest output
# arcs and the early library the earliest. Output pins carry no capacitance, since their own wire is already in
# the tables.
set axis [join $loads ", "]
set template "  lu_table_template(output_load) \{\n    variable_1 : total_output_net_capacitance;\n"
append template "    index_1(\"$axis\");\n  \}\n"
set first_template [string first "  lu_table_template(" $text]
if {$first_template < 0} {
  error "no table template in $tool_library"
}
foreach {kind suffix} {max "" min _early} {
  foreach output $timed_outputs {
    lassign $output name clock_port edge
    set pin "pin(\"$name\") \{\n      direction : output;\n      capacitance : 0.0000;\n"
    foreach arc [dict values $combinational] {
      lassign $arc input output sense
      if {$output ne $name} continue
      append pin "      timing() \{\n        related_pin : \"$input\";\n        timing_sense : $sense;\n"
      append pin "        timing_type : combinational;\n"
      foreach transition {rise fall} {
        foreach {table values} [list cell_$transition [dict get $timing $input,$name,$kind,$transition,delay] \
            ${transition}_transition [dict get $timing $name,$kind,$transition,slew]] {
          append pin "        $table\(output_load\) \{\n          index_1(\"$axis\");\n"
          append pin "          values(\"[join $values {, }]\");\n        \}\n"
        }
      }
      append pin "      \}\n"
    }
    if {$clock_port ne ""} {
      append pin "      timing() \{\n        related_pin : \"$clock_port\";\n        timing_type : $edge;\n"
      foreach transition {rise fall} {
        foreach {table quantity} [list cell_$transition delay ${transition}_transition slew] {
          append pin "        $table\(output_load\) \{\n          index_1(\"$axis\");\n"
          append pin "          values(\"[join [dict get $timing $name,$kind,$transition,$quantity] {, }]\");\n        \}\n"
        }
      }
      append pin "      \}\n"
    }
    append pin "    \}"
    dict set replaced $name $pin
  }
  set library $text
  foreach pin [lreverse $pins] {
    lassign $pin name from to
    if {[dict exists $replaced $name]} {
      set library [string replace $library $from $to [dict get $replaced $name]]
    }
  }
  set library [string range $library 0 $first_template-1]$template[string range $library $first_template end]
  regsub {library\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $library "library ($model$suffix)" library
  set file [open $views/$model$suffix.lib w]
  puts -nonewline $file $library
  close $file
}
puts "timing model $mode $corner: [llength $timed_outputs] outputs timed at [llength $loads] loads, [llength $clock_pins] clocks"
