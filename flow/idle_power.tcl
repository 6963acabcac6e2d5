set views $::env(VIEWS)
set corner $::env(CORNER)
set limit_pct $::env(IDLE_POWER_MAX_PCT)

# ACTIVITY
# Both runs come from a simulation of the final netlist, and each file holds only the window that its run
# measures. Without them the check fails, since no estimated activity can show what the clock gates stop.
foreach file [list $::env(IDLE_VCD) $::env(WORKLOAD_VCD) $::env(VCD_SCOPE_FILE)] {
  if {![file exists $file]} {
    puts "missing $file, which make netlist-vcd writes"
    exit 1
  }
}
set scope_file [open $::env(VCD_SCOPE_FILE)]
set scope [string map {. /} [string trim [read $scope_file]]]
close $scope_file

source [file join [file dirname [info script]] views_corner.tcl]
read_db $::env(ODB)
read_sdc $views/kiviuq_rob_func.sdc
# The extraction rules hold one process corner, so the slow file serves every corner.
read_spef $views/kiviuq_rob_slow.spef

# PIN NAMES
# The dumps name nets, and read_vcd annotates pins only, which the net names are for the ports alone. Each
# dump is copied with every net's cell pins as aliases of the net (tb/netlist/vcd_pins.py).
set pin_map $views/scratch/pin_map.tsv
set map [open $pin_map w]
foreach net [get_nets *] {
  set names {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend names [get_full_name $pin]
  }
  if {[llength $names]} {
    puts $map [join [concat [list [string map {\\ ""} [get_full_name $net]]] $names] \t]
  }
}
close $map
foreach run {idle workload} {
  set vcd_env [string toupper $run]_VCD
  set pin_vcd $views/scratch/${run}_pins.vcd
  if {[catch {exec python3 [file join [file dirname [info script]] .. tb netlist vcd_pins.py] $pin_map \
      $::env($vcd_env) $pin_vcd $scope} message]} {
    puts "vcd_pins.py failed on the $run dump: $message"
    exit 1
  }
  puts $message
  set pin_vcds($run) $pin_vcd
}

# POWER BY RUN
# Standard-cell power is the design's total less the macros (and pads, of which there are none). Both runs are
# read into one session, and the second file annotates every pin that the first did.
proc run_power {run vcd scope} {
  read_vcd -scope $scope $vcd
  report_activity_annotation > $::views/scratch/annotation_$run.txt
  set report [open $::views/scratch/annotation_$run.txt]
  set text [read $report]
  close $report
  set annotated 0
  set unannotated 0
  regexp {vcd\s+(\d+)} $text -> annotated
  regexp {unannotated\s+(\d+)} $text -> unannotated
  puts "$run: $annotated pins annotated from $vcd, $unannotated not"
  report_power -digits 4
  # Totals of the groups design, sequential, combinational, clock, macro and pad, each as internal,
  # switching, leakage and total power.
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  return [list $annotated $unannotated [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}]]
}

lassign [run_power workload $pin_vcds(workload) $scope] workload_annotated workload_unannotated workload_mw workload_macro_mw
lassign [run_power idle $pin_vcds(idle) $scope] idle_annotated idle_unannotated idle_mw idle_macro_mw
set ratio_pct [expr {100.0 * $idle_mw / $workload_mw}]

# FIGURES
set figures [open $views/idle_power.txt w]
puts $figures "idle_power_pct = [format %.2f $ratio_pct]"
puts $figures "idle_power_max_pct = $limit_pct"
puts $figures "idle_standard_cell_mw = [format %.4f $idle_mw]"
puts $figures "workload_standard_cell_mw = [format %.4f $workload_mw]"
puts $figures "idle_macro_mw = [format %.4f $idle_macro_mw]"
puts $figures "workload_macro_mw = [format %.4f $workload_macro_mw]"
puts $figures "power_corner = $corner"
puts $figures "idle_annotated_pins = $idle_annotated"
puts $figures "workload_annotated_pins = $workload_annotated"
puts $figures "unannotated_pins = $workload_unannotated"
close $figures
puts "idle standard-cell power [format %.2f $ratio_pct]% of the workload's"

# CHECK
# A scope that matches nothing, or runs that annotate few or different pins, would give a figure from the
# default activity. Like the sign-off's power check, 95% of the pins must take their activity from the run.
set pins [expr {$workload_annotated + $workload_unannotated}]
if {$workload_annotated < 0.95 * $pins || $idle_annotated != $workload_annotated} {
  puts "the runs annotate $idle_annotated and $workload_annotated of $pins pins"
  exit 1
}
if {$ratio_pct > $limit_pct} {
  puts "idle power above $limit_pct% of the workload's"
  exit 1
}
