set views $::env(VIEWS)
set corner $::env(CORNER)
set scratch $views/scratch
set tolerance $::env(MODEL_TOLERANCE_PS)
set library $views/kiviuq_rob_$corner.lib
set early_library $views/kiviuq_rob_${corner}_early.lib

# BLOCK IN CONTEXT
# A wrapper with the ports of the delivered netlist holds one instance of the timing model.
set file [open $views/kiviuq_rob.v]
set declarations {}
set names {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_\w+|fake\w+)\s} $line]} {
    break
  }
}
close $file
if {[llength $names] < 10} {
  error "ports of $views/kiviuq_rob.v not read ([llength $names] found)"
}
set wrapper $scratch/model_context_$corner.v
set file [open $wrapper w]
puts $file "module kiviuq_rob_context ([join $names {, }]);"
foreach declaration $declarations {
  puts $file "  $declaration"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $file "  kiviuq_rob block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# The late library serves setup and the early library hold, as the integrating level reads them.
read_liberty -max $library
read_liberty -min $early_library
read_verilog $wrapper
link_design kiviuq_rob_context

# CONSTRAINTS
# The flat comparison's SDC without what names the block's insides, which the model has folded into its arcs.
set file [open $scratch/model_flat_$corner.sdc]
set derates {}
set kept {}
foreach line [split [read $file] \n] {
  if {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $line]} continue
  if {[string match set_timing_derate* $line]} {
    lappend derates $line
    continue
  }
  lappend kept $line
}
close $file
set context_sdc $scratch/model_context_$corner.sdc
set file [open $context_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $context_sdc

proc record {stage} {
  set slacks [dict create]
  set table [open $::scratch/ports_model_${::corner}_$stage.tsv w]
  foreach port [get_ports *] {
    set slack [list [get_property $port slack_max] [get_property $port slack_min]]
    dict set slacks [get_full_name $port] $slack
    puts $table [join [linsert $slack 0 [get_full_name $port]] \t]
  }
  close $table
  return $slacks
}
set model_plain [record plain]
foreach line $derates {
  eval $line
}
set model_derated [record derated]

# CLOCK INSERTION OF THE MODEL
# Each clock pin has a min_clock_tree_path and a max_clock_tree_path for each group of registers that one edge
# of the clock reaches with one transition; the extremes are compared.
set file [open $library]
set insertion [dict create]
set pin ""
set kind ""
set edge ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("(\w+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type : (max|min)_clock_tree_path;} $line -> kind]} {
  } elseif {[regexp {timing_type :} $line]} {
    set kind ""
  } elseif {[regexp {^\s*(cell_rise|cell_fall)} $line -> edge]} {
  } elseif {$kind ne "" && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
    dict lappend insertion $pin,$kind $value
  }
}
close $file

# COMPARISON
proc unconstrained {slack} {
  return [expr {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20}]
}
proc compare {stage model} {
  set worst_setup 0.0
  set worst_hold 0.0
  set where_setup ""
  set where_hold ""
  set compared 0
  set above 0
  set disagree 0
  set file [open $::scratch/ports_flat_${::corner}_$stage.tsv]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name flat_setup flat_hold
    if {[string match clock:* $name]} continue
    if {![dict exists $model $name]} {
      puts "ERROR: port $name of the database is not a port of the model"
      incr disagree
      continue
    }
    lassign [dict get $model $name] model_setup model_hold
    foreach check {setup hold} flat [list $flat_setup $flat_hold] modelled [list $model_setup $model_hold] {
      if {[unconstrained $flat] && [unconstrained $modelled]} continue
      if {[unconstrained $flat] != [unconstrained $modelled]} {
        puts "ERROR: $name $check is timed in only one of the two (database $flat, model $modelled)"
        incr disagree
        continue
      }
      incr compared
      set difference [expr {$modelled - $flat}]
      if {abs($difference) > $::tolerance} {
        incr above
        lappend ::differences [list $difference $name $check $flat $modelled]
      }
      upvar 0 worst_$check worst where_$check where
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set where $name
      }
    }
  }
  close $file
  return [list $worst_setup $where_setup $worst_hold $where_hold $compared $disagree $above]
}

set errors 0
set differences {}
lassign [compare plain $model_plain] setup setup_port hold hold_port compared disagree above
incr errors $disagree
puts [format "RESULT %s_port_arcs_compared = %d" $corner $compared]
puts [format "RESULT %s_port_arcs_above_tolerance = %d" $corner $above]
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $differences {
    lreplace $entry 0 0 [expr {abs([lindex $entry 0])}]}]] 0 9] {
  puts [format "  %s %s: database %.1f ps, model %.1f ps" {*}[lrange $entry 1 end]]
}
puts [format "RESULT %s_setup_largest_difference_ps = %.1f (%s)" $corner $setup $setup_port]
puts [format "RESULT %s_hold_largest_difference_ps = %.1f (%s)" $corner $hold $hold_port]
foreach figure [list $setup $hold] {
  if {abs($figure) > $tolerance} {
    puts [format "ERROR: %s: model differs from the database by %.1f ps, above %s ps" $corner $figure $tolerance]
    incr errors
  }
}

set file [open $scratch/ports_flat_${corner}_plain.tsv]
set clocks 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name latest earliest
  if {![regsub {^clock:} $name {} clock]} continue
  if {![dict exists $insertion $clock,max] || ![dict exists $insertion $clock,min]} {
    puts "ERROR: the model gives no clock tree path for $clock"
    incr errors
    continue
  }
  incr clocks
  foreach kind {max min} flat [list $latest $earliest] {
    set values [dict get $insertion $clock,$kind]
    set modelled [tcl::mathfunc::$kind {*}$values]
    set difference [expr {$modelled - $flat}]
    puts [format "RESULT %s_%s_insertion_%s_ps = %.1f model, %.1f database" $corner $clock $kind $modelled $flat]
    if {abs($difference) > $tolerance} {
      puts [format "ERROR: %s: %s insertion (%s) differs by %.1f ps, above %s ps" $corner $clock $kind $difference $tolerance]
      incr errors
    }
  }
}
close $file
if {!$clocks} {
  error "no clock insertion recorded for the database"
}

# The model carries no derate. With the SDC's derates applied to the model instance and to the flat design
# alike, the difference is what an integrating level that derates the block's arcs will see.
set differences {}
lassign [compare derated $model_derated] setup setup_port hold hold_port compared disagree above
puts [format "RESULT %s_derated_port_arcs_above_tolerance = %d" $corner $above]
puts [format "RESULT %s_derated_setup_largest_difference_ps = %.1f (%s)" $corner $setup $setup_port]
puts [format "RESULT %s_derated_hold_largest_difference_ps = %.1f (%s)" $corner $hold $hold_port]

if {$errors} {
  puts "CHECK FAIL"
  error "$errors differences between $library and the database above $tolerance ps"
}
puts "CHECK PASS"
