set build $::env(FLOW_BUILD)
read_db $build/2_floorplan.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# PARASITIC ESTIMATES
# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SCAN FLOPS
# Every flop clocked from clk or cfg_clk without a reset becomes its scan twin, with SE on scan_en. The reset
# synchronizers (asynchronous reset) and the TAP's tck flops keep plain flops. The domain is traced from the
# clock pin back through the clock gates to a port, before the SDC is read, because replacing a cell drops the
# constraints that name it. SI takes the flop's own QN until the chains are stitched, so no SI is left unconstrained.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  if {[clock_port [$inst findITerm CLK]] ni {clk cfg_clk}} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $scan setLocation {*}$location
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  [$scan findITerm SE] connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops"
global_connect
read_sdc constraints/func.sdc

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.62

write_db $build/3_1_gpl.odb
