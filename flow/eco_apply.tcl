set build $::env(FLOW_BUILD)
read_db $build/5_2_slew.odb
source [file join [file dirname [info script]] trim_rails.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# RAILS
trim_rails_at_macros 1.0

# SWAPS
# The threshold swaps that flow/eco.tcl chose are made here with odb alone, which keeps every wire. A swap must
# keep the cell's outline and pin names, or the stage fails.
proc outline {master} {
  set pins {}
  foreach term [$master getMTerms] {
    lappend pins [$term getName]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}
proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed_before [routed_nets $block]
set file [open $build/5_3_eco_swaps.tsv]
set swapped 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    puts "swap list: $name is not a $from in the routed database"
    exit 1
  }
  set master [$db findMaster $to]
  if {$master eq "NULL" || [outline [$inst getMaster]] ne [outline $master]} {
    puts "swap list: $to does not have the outline and pins of $from ($name)"
    exit 1
  }
  $inst swapMaster $master
  incr swapped
}
close $file
set routed_after [routed_nets $block]
puts "cells swapped: $swapped; routed signal nets before $routed_before, after $routed_after"
if {$routed_after != $routed_before} {
  puts "the swaps took wires off [expr {$routed_before - $routed_after}] nets"
  exit 1
}

write_db $build/5_3_eco.odb
