set build $::env(FLOW_BUILD)
set source_db $::env(SLEW_SOURCE)
set target_db $::env(SLEW_TARGET)
set changed_file $::env(SLEW_CHANGED)
read_db $source_db
set block [ord::get_db_block]

# ROUTE AGAIN
# The nets that flow/slew_repair.tcl changed have global routes and no wire; every other net keeps its global
# route from the routing stage. The detailed router routes all of them again, as the detailed-route stage does:
# run on the database with the other nets' wires kept, its first pass found 103 to 150 violations away from the
# changed nets, ripped up a wire there and stopped on a scan-enable pin without an access point (DRT-1231).
set stream [open $changed_file]
set changed [split [string trim [read $stream]] \n]
close $stream
if {[llength $changed]} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "slew route: wires removed from $removed nets"
  set_routing_layers -signal M2-M7 -clock M4-M7
  # As in the detailed-route stage.
  set_thread_count 12
  detailed_route -droute_end_iter 64 -output_drc [file rootname $target_db]_drc.rpt -verbose 1
  check_antennas
}

# Every signal net must have a wire.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
puts "slew route: [llength $changed] nets changed by the repair, every net routed again, [llength $open] signal nets without a wire"
if {[llength $open]} {
  puts "without a wire: [lrange $open 0 19]"
  exit 1
}
write_db $target_db
