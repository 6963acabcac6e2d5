set build $::env(FLOW_BUILD)
read_db $build/5_2_route.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# METAL-FREE ECO
# This stage changes nothing that the router drew. A routed ECO (hold buffers, slew buffers and sizing, with
# an incremental reroute of the 1,346 nets that changed) was run on this database first: the router's first
# pass over it counted 3.7 million violations, left 16,963 nets unconnected and crashed (runs/eco-pass.rst).
# Until that is understood the ECO only swaps threshold flavours, whose cells have the same outline and pins.
# Hold buffers and slew buffers need new wires, so the hold and slew misses of the routed database stay open.
# This session chooses the swaps and writes them to 5_3_eco_swaps.tsv. The resizer needs the global router
# set up for its swaps, and the router then takes the wires off every net on a swapped cell (2,792 nets were
# open in the GDS of a database written from such a session), so flow/eco_apply.tcl makes the swaps on the
# routed database in a session of its own, where they keep every wire.

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set ::clock_tree_built 1

# PARASITICS
# The routed wires are extracted with the platform's rules, as sign-off extracts them. The file is kept: the
# resizer drops the parasitics of every net on a cell it swaps, and with no estimate to fall back on it then
# times those nets without wires, so its own figures after the first swaps are too good. The wires do not
# change here, so reading the file again restores them.
set ::keep_spef $build/5_3_eco_rcx.spef
source [file join [file dirname [info script]] extraction.tcl]

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# The resizer's cell swaps mark nets for the global router, which must be set up for them even though no net is
# rerouted here; without it the first swap crashes (grt::GlobalRouter::addDirtyNet).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# FUNC SETUP BY THRESHOLD
# Pessimism removal is switched off during the repair, which makes each timing update about thirty times
# faster on this block and overstates the misses by about 25 ps, so the repair works with that margin.
set sta_crpr_enabled 0
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1
repair_timing -setup -sequence vt_swap -skip_last_gasp -max_iterations 100
report_worst_slack -max -digits 1

# MBIST SETUP BY THRESHOLD
# With the mbist SDC's case analysis, the MBIST clock gate's enable is constant and OpenSTA passes no clock
# through it, so the flow saw none of the MBIST registers' paths that sign-off times (-339.8 ps on the write
# data into the data macros, through a chain of eleven slew buffers that placement's repair strung along the
# die). With the case on the controller's running flop lifted, both the functional and the MBIST sources of
# the macro inputs are timed, and the same repair runs on them.
read_sdc constraints/mbist.sdc
unset_case_analysis [get_pins mbist.running_reg/QN]
report_worst_slack -max -digits 1
repair_timing -setup -sequence vt_swap -skip_last_gasp -max_iterations 100
report_worst_slack -max -digits 1

# HOLD AFTER THE SWAPS
# Faster flavours on a setup path also speed its shortest paths, and at FF the data macros' write data then
# missed hold by up to 38 ps. With the parasitics read again, each swapped cell on a path that misses hold
# in func or mbist gets its first flavour back, unless the setup slack through it would then fall below zero.
# Pessimism removal stays off, which overstates both the hold misses and the setup cost of each revert.
foreach corner {slow fast} {
  read_spef -corner $corner $::keep_spef
}
proc revert_for_hold {label} {
  global block masters_before
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set candidates {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set term [sta::sta_to_db_pin [get_property $point pin]]
      if {$term eq "NULL"} continue
      set inst [$term getInst]
      set name [$inst getName]
      if {[dict exists $candidates $name]} continue
      if {[[dict get $masters_before $name] getName] ne [[$inst getMaster] getName]} {
        dict set candidates $name $inst
      }
    }
  }
  set reverted 0
  set kept 0
  dict for {name inst} $candidates {
    set swapped [$inst getMaster]
    $inst swapMaster [dict get $masters_before $name]
    set worst ""
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set slack [get_property [get_pins -quiet "$name/[[$term getMTerm] getName]"] slack_max]
      if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < 0} {
      $inst swapMaster $swapped
      incr kept
    } else {
      incr reverted
    }
  }
  puts "$label hold: [llength $ends] endpoints below 0 ps, [dict size $candidates] swapped cells on them, $reverted reverted, $kept kept for setup"
}
read_sdc constraints/func.sdc
report_worst_slack -min -digits 1
revert_for_hold func
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
read_sdc constraints/mbist.sdc
unset_case_analysis [get_pins mbist.running_reg/QN]
report_worst_slack -min -digits 1
revert_for_hold mbist
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# HOLD BY SLOWER FLAVOURS
# The write data of the data macros missed hold at FF by up to 18.2 ps in the clean pass, from the return
# data stage registers, after the hold buffers of global routing (runs/clean-pass.rst). Hold buffers would
# need new wires. Instead each endpoint still short of hold has the cells of its shortest path, from the
# endpoint back, moved to the next slower flavour (SLVT to LVT to RVT), which keeps every wire. A swap stays
# only while the setup slack through the cell remains above setup_margin_ps; pessimism removal is off, which
# overstates both.
set hold_margin_ps 3.0
set setup_margin_ps 15.0
proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$slower ne "NULL" && [$slower getWidth] == [$master getWidth]} {
        return $slower
      }
      return ""
    }
  }
  return ""
}
proc setup_slack_at {inst} {
  set worst ""
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set slack [get_property [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"] slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
proc slow_for_hold {label} {
  global hold_margin_ps setup_margin_ps
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 100000 -endpoint_path_count 1]
    set paths {}
    foreach path_end $ends {
      set insts {}
      foreach point [get_property $path_end points] {
        set term [sta::sta_to_db_pin [get_property $point pin]]
        if {$term eq "NULL" || ![$term isOutputSignal] || [[$term getNet] getSigType] eq "CLOCK"} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend insts $inst
      }
      lappend paths [lreverse $insts]
    }
    set round_swaps 0
    foreach insts $paths {
      foreach inst $insts {
        set master [$inst getMaster]
        set slower [slower_master $master]
        if {$slower eq ""} continue
        $inst swapMaster $slower
        set slack [setup_slack_at $inst]
        if {$slack ne "" && $slack < $setup_margin_ps} {
          $inst swapMaster $master
        } else {
          incr round_swaps
        }
      }
    }
    puts "$label hold, round $round: [llength $ends] endpoints below $hold_margin_ps ps, $round_swaps cells slowed"
    incr swaps $round_swaps
    if {!$round_swaps} break
  }
  return $swaps
}
read_sdc constraints/func.sdc
slow_for_hold func
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
read_sdc constraints/mbist.sdc
unset_case_analysis [get_pins mbist.running_reg/QN]
slow_for_hold mbist
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
file delete $::keep_spef
set sta_crpr_enabled 1

# SWAP LIST
set file [open $build/5_3_eco_swaps.tsv w]
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after [$inst getMaster]
  if {[$before getName] eq [$after getName]} continue
  puts $file "[$inst getName]\t[$before getName]\t[$after getName]"
  incr swapped
}
close $file
puts "cells to swap to another threshold flavour: $swapped"
