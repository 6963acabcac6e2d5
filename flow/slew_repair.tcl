set build $::env(FLOW_BUILD)
set source_db $::env(SLEW_SOURCE)
set target_db $::env(SLEW_TARGET)
set changed_file $::env(SLEW_CHANGED)
set spef_file $::env(SLEW_SPEF)
read_db $source_db
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# SLEW ON THE ROUTED DATABASE
# Design repair before routing works on global-route estimates, which read some long nets of many loads at about
# half their routed slew (a net of 43 loads: 163.2 ps estimated, 335.0 ps routed and extracted; the pick pass's
# run record). No margin kept for the whole design covers such a net, so the design rules are repaired again
# here on the extracted wires, read from flow/slew_spef.tcl's file: new buffers are placed in the gaps that the
# fillers held, every other cell stays where it is, and the nets that the repair changed lose their wires.
# flow/slew_route.tcl then routes every net again in a session of its own, since this one holds the timing graph
# and the parasitics. The repair aims 8% under the limit, since the new nets are timed on estimates until they are
# routed and extracted; the next round repairs what they still miss.

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set ::clock_tree_built 1
# The extracted wires, from flow/slew_spef.tcl, in both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}
read_sdc constraints/func.sdc
# Slew does not depend on the mode's clocks, but the case analysis of func hides the scan and MBIST arcs; with
# it lifted every arc of the netlist is timed, as in the design repair before routing.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins mbist.running_reg/QN]

set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "slew repair: $slew_violations pins over the slew limit, $cap_violations over the capacitance limit"
report_check_types -max_slew -max_capacitance -violators

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
proc routed_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set changed {}
if {$slew_violations + $cap_violations > 0} {
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set routed_before [routed_signal_nets $block]
  set insts_before [llength [$block getInsts]]

  # FILL OUT, CELLS HELD
  # The fillers and decaps of the detailed-route stage give their gaps back; every other cell is held, so that
  # the legalizer moves only the new buffers.
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "slew repair: $fill_removed fill cells removed, [llength $held] cells held"

  # REPAIR
  set_routing_layers -signal M2-M7 -clock M4-M7
  source [file join [file dirname [info script]] grt_layers.tcl]
  global_route -start_incremental
  repair_design -slew_margin 8 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_2_slew_congestion.rpt
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # NETS TO ROUTE AGAIN
  # A net whose pins changed, or which lost its wire in the repair, is routed again: its old wire is removed.
  # A net of one pin has no wire and is left out.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    set new [expr {![dict exists $pins_before $name]}]
    if {$new || [dict get $pins_before $name] ne [net_pins $net] || [$net getWire] eq "NULL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  set lost 0
  foreach name $routed_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && $name ni $changed} {
      incr lost
    }
  }
  puts "slew repair: [expr {[llength [$block getInsts]] - $insts_before + $fill_removed}] cells added,\
    [llength $changed] nets to route again, $lost other nets without a wire"
  if {$lost} {
    exit 1
  }

  # FILL
  source [file join [file dirname [info script]] fill.tcl]
  global_connect
  check_placement -verbose

  # REPORT
  # Every other net keeps its extracted wires; the changed nets have none until they are routed.
  read_sdc constraints/func.sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

set stream [open $changed_file w]
foreach name $changed {
  puts $stream $name
}
close $stream
write_db $target_db
