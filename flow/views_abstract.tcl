set views $::env(VIEWS)
set corner slow
source [file join [file dirname [info script]] views_corner.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/kiviuq_rob.lef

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
