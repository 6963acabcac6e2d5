set views $::env(VIEWS)
set corner $::env(CORNER)
set scratch $views/scratch
source [file join [file dirname [info script]] views_corner.tcl]
read_db $::env(ODB)
read_spef $views/kiviuq_rob_$corner.spef

# PARASITICS
# Every net with a load must carry the extracted wires of the delivered SPEF.
report_parasitic_annotation > $scratch/annotation_$corner.txt
set report [open $scratch/annotation_$corner.txt]
set annotation [read $report]
close $report
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation: unread report $scratch/annotation_$corner.txt"
}
puts "SPEF $corner: $unannotated unannotated drivers"

# CONSTRAINTS
# The model's SDC with every port delay taken against its clock port instead of a register's clock pin, so
# that the flat design and the model see the same numbers.
proc port_referenced {sdc_file} {
  set file [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  regsub -all {\s-reference_pin\s+(\[[^\]]*\]|\S+)} $text {} text
  return $text
}
set flat_sdc $scratch/model_flat_$corner.sdc
set file [open $flat_sdc w]
puts $file [port_referenced $scratch/func_model.sdc]
close $file
read_sdc $flat_sdc

# PORTS AND CLOCK INSERTION
# First without derates, as write_timing_model writes the arcs, then with the SDC's derates as signed off.
proc record {stage} {
  set table [open $::scratch/ports_flat_${::corner}_$stage.tsv w]
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "internal"} continue
    puts $table "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
  }
  # Clock insertion is the rising arrival at the registers of each clock, as the model's clock tree paths give it.
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set latest ""
    set earliest ""
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
    puts $table "clock:$name\t$latest\t$earliest"
  }
  close $table
}

set derates {}
foreach line [split [port_referenced $scratch/func_model.sdc] \n] {
  if {[string match set_timing_derate* $line]} {
    lappend derates $line
  }
}
unset_timing_derate
record plain
foreach line $derates {
  eval $line
}
record derated
puts "flat timing recorded at $corner: [llength $derates] derates"
