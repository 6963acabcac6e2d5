set views $::env(VIEWS)
set corner slow
source [file join [file dirname [info script]] views_corner.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]

# SUPPLY PINS ON M8
# The grid promotes only its M9 straps to pins. The M8 straps under them are given pins in this session too,
# so that the chip grid can drop onto either layer. The database itself is not written back.
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set added 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
  puts "$name: $added M8 pins added"
  if {!$added} {
    error "$name has no M8 strap"
  }
}

# ABSTRACT
# The bloated obstruction would cover M8 and M9 over the whole block, pins included, and keep the chip grid
# from landing on them. Every M8 and M9 shape of the block is a supply pin, so those two layers are left out of
# the obstruction.
set lef $views/kiviuq_rob.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set dropping [expr {$layer in {M8 M9}}]
  }
  if {!($in_obstruction && $dropping)} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file

# NETLISTS
# Taps, fill and decap (well tap and spacer classes) have no logic and stay out of the gate netlist. The netlist
# with supply pins keeps them, since they connect to the rails in the layout.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "physical-only cells left out: $physical"
write_verilog -remove_cells $physical $views/kiviuq_rob.v
write_verilog -include_pwr_gnd $views/kiviuq_rob_supply.v
