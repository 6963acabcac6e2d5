set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set model $::env(MODEL)
set scratch $views/scratch
set tolerance $::env(MODEL_TOLERANCE_PS)
set library $views/$model.lib
set early_library $views/${model}_early.lib
set label ${mode}_$corner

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
set wrapper $scratch/model_context_$label.v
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
set file [open $scratch/model_flat_$label.sdc]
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
set context_sdc $scratch/model_context_$label.sdc
set file [open $context_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $context_sdc

# MODEL TIMING
# The model holds the block's derates, so it is timed first with none. A chip level derates its own logic
# and sets the block's instance back to 1.0, which must give the same. Derating the instance as well counts
# the block's variation twice, which is recorded as a figure.
proc record {stage} {
  set slacks [dict create]
  set table [open $::scratch/ports_model_${::label}_$stage.tsv w]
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
set model_twice [record twice]
foreach early_late {early late} {
  set_timing_derate -$early_late 1.0 -cell_delay [get_cells block]
  set_timing_derate -$early_late 1.0 -cell_check [get_cells block]
}
set model_chip [record chip]

# CLOCK INSERTION OF THE MODEL
# Each clock pin has a min_clock_tree_path and a max_clock_tree_path for each group of registers that one edge
# of the clock reaches with one transition; the extremes are compared.
set file [open $library]
set insertion [dict create]
set pin ""
set kind ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("(\w+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type : (max|min)_clock_tree_path;} $line -> kind]} {
  } elseif {[regexp {timing_type :} $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
    dict lappend insertion $pin,$kind $value
  }
}
close $file

# COMPARISON
proc unconstrained {slack} {
  return [expr {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20}]
}

# Every port of the database against the model; returns the number of errors.
proc compare {prefix stage model {judged 1}} {
  set worst_setup 0.0
  set worst_hold 0.0
  set where_setup ""
  set where_hold ""
  set compared 0
  set above 0
  set disagree 0
  set untimed 0
  set differences {}
  set file [open $::scratch/ports_flat_${::label}_$stage.tsv]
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
      if {[unconstrained $flat] && [unconstrained $modelled]} {
        incr untimed
        continue
      }
      if {[unconstrained $flat] != [unconstrained $modelled]} {
        puts "ERROR: $name $check is timed in only one of the two (database $flat, model $modelled)"
        incr disagree
        continue
      }
      incr compared
      set difference [expr {$modelled - $flat}]
      if {abs($difference) > $::tolerance} {
        incr above
        lappend differences [list [expr {abs($difference)}] $name $check $flat $modelled]
      }
      upvar 0 worst_$check worst where_$check where
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set where $name
      }
    }
  }
  close $file
  if {!$compared} {
    puts "ERROR: $prefix: no port arc compared"
    incr disagree
  }
  puts [format "RESULT %s_port_arcs_compared = %d" $prefix $compared]
  puts [format "RESULT %s_port_arcs_above_tolerance = %d" $prefix $above]
  puts [format "RESULT %s_port_arcs_untimed = %d" $prefix $untimed]
  if {$judged} {
    foreach entry [lrange [lsort -real -decreasing -index 0 $differences] 0 9] {
      puts [format "  %s %s: database %.1f ps, model %.1f ps" {*}[lrange $entry 1 end]]
    }
  }
  puts [format "RESULT %s_setup_largest_difference_ps = %.1f (%s)" $prefix $worst_setup $where_setup]
  puts [format "RESULT %s_hold_largest_difference_ps = %.1f (%s)" $prefix $worst_hold $where_hold]
  if {!$judged} {
    return 0
  }
  set errors $disagree
  foreach figure [list $worst_setup $worst_hold] {
    if {abs($figure) > $::tolerance} {
      puts [format "ERROR: %s: model differs from the database by %.1f ps, above %s ps" $prefix $figure $::tolerance]
      incr errors
    }
  }
  return $errors
}

# The model read with no derate, and read as a chip level reads it, against the flat derated timing.
set errors 0
incr errors [compare $label derated $model_plain]
incr errors [compare ${label}_chip derated $model_chip]

set file [open $scratch/ports_flat_${label}_derated.tsv]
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
    puts [format "RESULT %s_%s_insertion_%s_ps = %.1f model, %.1f database" $label $clock $kind $modelled $flat]
    if {abs($difference) > $tolerance} {
      puts [format "ERROR: %s: %s insertion (%s) differs by %.1f ps, above %s ps" $label $clock $kind $difference $tolerance]
      incr errors
    }
  }
}
close $file
if {!$clocks} {
  puts "ERROR: no clock insertion recorded for the database"
  incr errors
}

# FIGURES
# How far the model is from the flat timing without derates, which is what the derates inside it add, and
# what a chip level that derates the block's instance again would read.
compare ${label}_underated plain $model_plain 0
compare ${label}_derated_twice derated $model_twice 0

if {$errors} {
  puts "CHECK FAIL"
  error "$errors differences between $library and the database above $tolerance ps"
}
puts "CHECK PASS"
