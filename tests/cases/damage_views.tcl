read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# THRESHOLD FLAVOR
# Every LVT and RVT standard cell takes its SLVT twin, which has the same footprint and pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "cells swapped to SLVT: $swapped"

# LATE CLOCK BRANCH
# One flop's clock pin is moved behind a chain of eight buffers, about 150 ps at the slow corner. The new nets
# carry no wires, so they are timed without parasitics.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $buffer damage_clock_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block damage_clock_delay_$stage]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$flop getName] clocked behind 8 buffers"
global_connect

write_db $::env(DAMAGED)
