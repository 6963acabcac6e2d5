lassign $argv netlist_file netlist_module output_file

# PORTS
set input [open $netlist_file]
set ports {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*endmodule} $line]} break
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line match direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  }
}
close $input

# STAGE MODULE
# Every input except the clocks reaches the netlist through a nonblocking copy in the same time step. Verilator
# 5.046 stops with an internal error in V3Localize when a traced net follows, through continuous assignments
# only, a testbench variable that is written inside a function, as the request and return port inputs are.
set clocks {clk cfg_clk tck}
set output [open $output_file w]
set names {}
foreach port $ports {
  lappend names [lindex $port 2]
}
puts $output "module kiviuq_rob ([join $names {, }]);"
puts $output ""
foreach port $ports {
  lassign $port direction range name
  puts $output "    [join [concat $direction $range $name]];"
}
puts $output ""
set connections {}
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "input" && [lsearch -exact $clocks $name] < 0} {
    puts $output "    [join [concat reg $range staged_$name]];"
    puts $output "    always @($name) staged_$name <= $name;"
    lappend connections "        .$name\(staged_$name\)"
  } else {
    lappend connections "        .$name\($name\)"
  }
}
puts $output ""
puts $output "    $netlist_module netlist ("
puts $output [join $connections ",\n"]
puts $output "    );"
puts $output ""
puts $output "endmodule"
close $output
