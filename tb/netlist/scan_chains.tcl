lassign $argv chain_file netlist_file chains_include elements_include

# CHAIN FILE
set input [open $chain_file]
set header [split [gets $input] "\t"]
foreach column {chain position instance kind inverted} {
  set index($column) [lsearch -exact $header $column]
  if {$index($column) < 0} {
    error "$chain_file has no column $column"
  }
}
set elements {}
while {[gets $input line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line "\t"]
  set row {}
  foreach column {chain position instance kind inverted} {
    lappend row [lindex $fields $index($column)]
  }
  lappend elements $row
}
close $input

# NETLIST SCAN FLOPS
set input [open $netlist_file]
set netlist_flops [regexp -all -line {^\s*SDFH\w+\s} [read $input]]
close $input

# BENCH INCLUDES
# Each element is checked through its output pin, QN of a flop and Q of a lockup latch. A latch is open while
# the clock is low, so it then shows the value of the flop before it.
set flops [dict create]
set last_inverted [dict create]
set output [open $elements_include w]
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $elements]] {
  lassign $row chain position instance kind inverted
  if {![dict exists $flops $chain]} {
    dict set flops $chain 0
  }
  set name [string map {\\ ""} $instance]
  switch -- $kind {
    flop {
      dict incr flops $chain
      set pin QN
    }
    lockup {
      set pin Q
    }
    default {
      error "$chain_file: element $instance of unknown kind $kind"
    }
  }
  puts $output "check_element($chain, $position, [dict get $flops $chain], $inverted, dut.\\$name .$pin);"
  dict set last_inverted $chain $inverted
}
close $output

set output [open $chains_include w]
puts $output "netlist_flops = $netlist_flops;"
dict for {chain count} $flops {
  puts $output "chain_flops\[$chain\] = $count;"
  puts $output "chain_inverted\[$chain\] = [dict get $last_inverted $chain];"
}
close $output
