lassign $argv netlist_file scope output_file

# Every net and port of the netlist's top module becomes a wire of the same name and width that follows it,
# so the activity dump holds the nets under their netlist names.
set input [open $netlist_file]
set output [open $output_file w]
puts $output "module netlist_nets;"
while {[gets $input line] >= 0} {
  if {[regexp {^\s*endmodule} $line]} break
  if {![regexp {^\s*(wire|input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*;} $line match kind range name]} continue
  puts $output "    wire ${range}$name = $scope.$name;"
}
puts $output "endmodule"
close $output
close $input
