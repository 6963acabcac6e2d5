read_db $::env(ODB)
source [file join [file dirname [info script]] corners.tcl]
set mode $::env(MODE)
read_sdc constraints/$mode.sdc

# TEST POINTS UNOBSERVED
# The mode cuts every path into the test-point flops, since nothing samples them here: their outputs reach only
# the scan-mode read-data multiplexers, which the case analysis on scan_mode holds on the macro side, and the
# next scan flop's SI, which the cut of the SI paths covers (make scan-enable-proof). So every timing path from
# a test-point flop, constrained or not, must end at an SI pin or stop at a gate input whose arc the case
# analysis disables. A path to a port, a register's other pins or a macro would observe it.
set test_points [get_cells {alloc.test_point_reg banks*.data_bank.g_half*.test_point_q_reg}]
if {[llength $test_points] != 9} {
  error "found [llength $test_points] test-point flops, expected 9"
}
set errors 0
set paths 0
set scan_inputs 0
set blocked 0
foreach path [find_timing_paths -from $test_points -unconstrained -path_delay max \
  -group_path_count 1000 -endpoint_path_count 10] {
  set pin [$path pin]
  set endpoint [get_full_name $pin]
  incr paths
  if {[string match */SI $endpoint]} {
    incr scan_inputs
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  if {$term ne "NULL" && $term ne ""} {
    set master [[$term getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
      incr blocked
      continue
    }
  }
  puts "ERROR: a path from a test-point flop ends at $endpoint"
  incr errors
}
puts "$mode: $paths paths from the 9 test-point flops: $scan_inputs end at SI, $blocked stop at a gate input"
if {$errors || !$paths} {
  error "a test-point flop is observed in $mode"
}
