set views $::env(VIEWS)
set corner $::env(CORNER)
source [file join [file dirname [info script]] views_corner.tcl]
read_db $::env(ODB)

# CONSTRAINTS
# The functional SDC as written for the hand-off, without its driving cells. A driving cell on an input would be
# counted into every arc of the model, the clock's included, and the integrating level adds its own drivers.
read_sdc $views/scratch/func_model.sdc
read_spef $views/kiviuq_rob_$corner.spef

# TIMING MODEL
# write_timing_model gives the input checks and the clock tree paths. Its clock-to-output arcs carry only the
# latest arrival, and their load axis counts the block's own wire as outside load, so the outputs are timed
# again below and both libraries get output arcs of their own.
set tool_library $views/scratch/tool_$corner.lib
write_timing_model -library_name kiviuq_rob_$corner -cell_name kiviuq_rob $tool_library
set file [open $tool_library]
set text [read $file]
close $file

# OUTPUT PORTS OF THE MODEL
# Every output has exactly one clocked arc in the tool's model, which names its clock and edge.
set outputs {}
set start 0
while {[regexp -indices -start $start {pin\("([^"]+)"\) \{} $text header name_range]} {
  set name [string range $text {*}$name_range]
  set depth 0
  for {set index [lindex $header 1]} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} break
    }
  }
  set block [string range $text [lindex $header 0] $index]
  set start [expr {$index + 1}]
  if {![regexp {direction : output;} $block]} continue
  set arcs [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : (rising_edge|falling_edge);} $block]
  if {[llength $arcs] != 3} {
    error "output $name has [expr {[llength $arcs] / 3}] clocked arcs in $tool_library, expected one"
  }
  lappend outputs [list $name [lindex $header 0] $index [lindex $arcs 1] [lindex $arcs 2]]
}
if {[llength $outputs] < 100} {
  error "only [llength $outputs] outputs read from $tool_library"
}

# CLOCK EDGES
set edge_times [dict create]
set file [open $views/scratch/func_model.sdc]
foreach line [split [read $file] \n] {
  if {![regexp {^create_clock -name (\w+) -period ([0-9.]+)} $line -> clock period]} continue
  set waveform [list 0 [expr {$period / 2.0}]]
  if {[regexp {\-waveform \{([0-9.]+) ([0-9.]+)\}} $line -> rising falling]} {
    set waveform [list $rising $falling]
  }
  dict set edge_times $clock rising_edge [lindex $waveform 0]
  dict set edge_times $clock falling_edge [lindex $waveform 1]
}
close $file
if {[dict size $edge_times] != [llength [all_clocks]]} {
  error "clock waveforms read for [dict keys $edge_times], expected [lmap clock [all_clocks] {get_full_name $clock}]"
}

# OUTPUT TIMING BY LOAD
# Each output is timed at every point of the load axis with that load on the port, so the table holds the
# block's wire and the pin's resistance as they are. The axis leaves out the SDC's 10 fF on purpose, so that
# the model check also reads an interpolated value. The arcs carry no derate, as the tool's checks do, since
# the integrating level derates the model's arcs itself. The SPEF is read again after each change of load,
# because the port nets reduced at the previous load are kept otherwise: scan_out[0] then read 492.3 ps from
# 1.44 to 10 fF and 477.7 ps at 11.52 fF, where a fresh session reads 515.7 ps at 10 fF.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32}
unset_timing_derate
set ports [get_ports [lmap output $outputs {lindex $output 0}]]
set timing [dict create]
foreach load $loads {
  set_load -pin_load $load $ports
  read_spef $views/kiviuq_rob_$corner.spef
  foreach output $outputs {
    lassign $output name - - clock edge
    set pin [sta::get_port_pin [get_ports $name]]
    set edge_time [dict get $edge_times $clock $edge]
    foreach kind {max min} {
      foreach transition {rise fall} {
        set arrival [get_property $pin arrival_${kind}_$transition]
        set slew [get_property $pin slew_${kind}_$transition]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $slew]} {
          error "$name has no $kind $transition arrival at $load fF ($arrival, slew $slew)"
        }
        dict lappend timing $name,$kind,$transition,delay [format %.4f [expr {$arrival - $edge_time}]]
        dict lappend timing $name,$kind,$transition,slew [format %.4f $slew]
      }
    }
  }
}

# LIBRARIES
# The late library keeps the tool's checks and takes the latest output arcs, the early library the earliest.
# Output pins carry no capacitance, since their own wire is already in the tables.
set axis [join $loads ", "]
set template "  lu_table_template(output_load) \{\n    variable_1 : total_output_net_capacitance;\n"
append template "    index_1(\"$axis\");\n  \}\n"
set first_template [string first "  lu_table_template(" $text]
if {$first_template < 0} {
  error "no table template in $tool_library"
}
foreach {kind suffix} {max "" min _early} {
  set library $text
  foreach output [lreverse $outputs] {
    lassign $output name from to clock edge
    set pin "pin(\"$name\") \{\n      direction : output;\n      capacitance : 0.0000;\n      timing() \{\n"
    append pin "        related_pin : \"$clock\";\n        timing_type : $edge;\n"
    foreach transition {rise fall} {
      foreach {table quantity} [list cell_$transition delay ${transition}_transition slew] {
        append pin "        $table\(output_load\) \{\n          index_1(\"$axis\");\n"
        append pin "          values(\"[join [dict get $timing $name,$kind,$transition,$quantity] {, }]\");\n        \}\n"
      }
    }
    append pin "      \}\n    \}"
    set library [string replace $library $from $to $pin]
  }
  set library [string range $library 0 $first_template-1]$template[string range $library $first_template end]
  regsub {library\s*\(\s*"?kiviuq_rob_[a-z]+"?\s*\)} $library "library (kiviuq_rob_$corner$suffix)" library
  set file [open $views/kiviuq_rob_$corner$suffix.lib w]
  puts -nonewline $file $library
  close $file
}
puts "timing model $corner: [llength $outputs] outputs timed at [llength $loads] loads"
