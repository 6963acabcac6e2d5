set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set scratch $views/scratch
source [file join [file dirname [info script]] views_corner.tcl]
source [file join [file dirname [info script]] views_model_common.tcl]
read_db $::env(ODB)
read_spef $views/kiviuq_rob_$corner.spef

# PARASITICS
# Every net with a load must carry the extracted wires of the delivered SPEF.
report_parasitic_annotation -report_unannotated > $scratch/annotation_${mode}_$corner.txt
set report [open $scratch/annotation_${mode}_$corner.txt]
set annotation [read $report]
close $report
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation: unread report $scratch/annotation_${mode}_$corner.txt"
}
# A driver whose net has no load needs no parasitics: repair can leave such a buffer behind.
set block [ord::get_db_block]
set unloaded 0
set missing {}
regexp {unannotated drivers\.\n(.*?)Found} $annotation -> listed
foreach pin_name $listed {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> instance pin]} {
    lappend missing $pin_name
    continue
  }
  set net [[[$block findInst $instance] findITerm $pin] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unloaded
  } else {
    lappend missing $pin_name
  }
}
puts "SPEF $corner: $unannotated unannotated drivers ($unloaded without a load), $partial partially annotated"
if {[llength $missing] || $partial} {
  puts $annotation
  error "$views/kiviuq_rob_$corner.spef leaves loaded drivers without parasitics: [lrange $missing 0 9]"
}

# CONSTRAINTS
# The mode's SDC as the model was written from, port delays against the clock ports.
set flat_sdc $scratch/model_flat_${mode}_$corner.sdc
set file [open $flat_sdc w]
puts $file [model_constraints $scratch/${mode}_model.sdc]
close $file
read_sdc $flat_sdc

# PORTS AND CLOCK INSERTION
# With the SDC's derates as signed off, which the model must hold, and without them as a figure.
# Supply ports have no timing, and the clock ports are compared by their insertion delay.
set skipped {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend skipped [$bterm getName]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}

proc record {stage} {
  set table [open $::scratch/ports_flat_${::mode}_${::corner}_$stage.tsv w]
  foreach port [get_ports *] {
    if {[get_full_name $port] in $::skipped} continue
    puts $table "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
  }
  # Clock insertion is the latency that report_clock_latency gives at the registers, over both edges of the
  # clock and both transitions at the pins.
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set report_file $::scratch/latency_${::mode}_${::corner}_$name.txt
    report_clock_latency -clock $clock -digits 3 > $report_file
    set file [open $report_file]
    set report [read $file]
    close $file
    set latest ""
    set earliest ""
    foreach {all early late} [regexp -all -inline {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report] {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    if {$latest eq ""} {
      error "report_clock_latency gave no latency for $name"
    }
    puts $table "clock:$name\t$latest\t$earliest"
  }
  close $table
}

set derates {}
foreach line [split [model_constraints $scratch/${mode}_model.sdc] \n] {
  if {[string match set_timing_derate* $line]} {
    lappend derates $line
  }
}
if {[llength $derates] < 4} {
  error "[llength $derates] derates read from $flat_sdc"
}
unset_timing_derate
record plain
foreach line $derates {
  eval $line
}
record derated
puts "flat timing recorded for $mode at $corner: [llength $derates] derates"
