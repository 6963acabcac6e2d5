set build $::env(FLOW_BUILD)
read_db $build/5_2_slew.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# METAL-FREE ECO
# This stage changes nothing that the router drew. A routed ECO (hold buffers, slew buffers and sizing, with
# an incremental reroute of the 1,346 nets that changed) was run on the routed database once: the router's first
# pass over it counted 3.7 million violations, left 16,963 nets unconnected and crashed (runs/eco-pass.rst).
# That ECO was timed on extracted wires, and extraction changes the wires of the database it reads
# (flow/slew_spef.tcl), which may be the cause; it was not run again. The slew stage before this one adds
# buffers and routes their nets from a database that no extraction has touched. Here the ECO only swaps
# threshold flavours, whose cells have the same outline and pins, so hold misses that need buffers stay open.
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

set masters_read [dict create]
foreach inst [$block getInsts] {
  dict set masters_read [$inst getName] [$inst getMaster]
}

# The resizer's cell swaps mark nets for the global router, which must be set up for them even though no net is
# rerouted here; without it the first swap crashes (grt::GlobalRouter::addDirtyNet).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

read_sdc constraints/func.sdc

# FLAVOURS
source [file join [file dirname [info script]] flavours.tcl]

# CLOCK BRANCHES OUTSIDE THE WINDOW
# The tree builder balances on estimated wires, and on the extracted wires its branches spread wider than the
# skew limit. In the closure pass the gated MBIST branch arrived last, 7 ps beyond the limit from the earliest
# register (runs/closure-pass.rst). In the repair pass the spread was 313.1 to 437.9 ps, with the MBIST branch
# now the earliest by 25 ps, 29 sinks below the rest; moving only the late branches faster left 95.9 ps of skew
# (runs/repair-pass.rst). Tree cells keep their wires when they change flavour, so both ends are drawn in:
# first every tree cell whose sinks all arrive beyond the window from the earliest sink moves to a faster
# flavour, then every tree cell whose sinks all arrive before the window that ends at the latest sink moves to
# a slower one. Arrivals are the late ones at SS, so the window is the skew limit of 80 ps less a 12 ps margin,
# with the 5% derate on it.
set clock_window_ps [expr {1.05 * 68.0}]
proc clock_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    return $driver
  }
  return ""
}
proc clock_sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}
# The earliest and the latest sink below each tree cell, as {earliest latest} by cell name.
proc clock_cell_spans {arrivals} {
  set spans [dict create]
  dict for {name arrival} $arrivals {
    set pin [get_pins $name]
    while {[set driver [clock_driver $pin]] ne ""} {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $spans $cell_name]} {
        lassign [dict get $spans $cell_name] earliest latest
        dict set spans $cell_name [list [expr {min($arrival, $earliest)}] [expr {max($arrival, $latest)}]]
      } else {
        dict set spans $cell_name [list $arrival $arrival]
      }
      set pin [get_pins -quiet -of_objects $cell -filter "direction==input && is_clock"]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
      }
      if {[llength $pin] != 1} break
    }
  }
  return $spans
}
set clock_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [clock_sink_arrivals]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set bound [expr {$earliest + $clock_window_ps}]
  puts [format "clock round %d: %d sinks, late arrival %.1f to %.1f ps, bound %.1f ps" $round [dict size $arrivals] $earliest $latest $bound]
  set round_swaps 0
  dict for {cell_name span} [clock_cell_spans $arrivals] {
    if {[lindex $span 0] <= $bound} continue
    set inst [$block findInst $cell_name]
    set faster [faster_master [$inst getMaster]]
    if {$faster eq ""} continue
    puts "  [$inst getName] [[$inst getMaster] getName] -> [$faster getName], its earliest sink at [format %.1f [lindex $span 0]] ps"
    $inst swapMaster $faster
    incr round_swaps
  }
  incr clock_swaps $round_swaps
  if {!$round_swaps} break
}
puts "clock tree cells moved to a faster flavour: $clock_swaps"
set clock_slowed 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [clock_sink_arrivals]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set bound [expr {$latest - $clock_window_ps}]
  puts [format "early clock round %d: %d sinks, late arrival %.1f to %.1f ps, bound %.1f ps" $round [dict size $arrivals] $earliest $latest $bound]
  set round_swaps 0
  dict for {cell_name span} [clock_cell_spans $arrivals] {
    if {[lindex $span 1] >= $bound} continue
    set inst [$block findInst $cell_name]
    set slower [slower_master [$inst getMaster]]
    if {$slower eq ""} continue
    puts "  [$inst getName] [[$inst getMaster] getName] -> [$slower getName], its latest sink at [format %.1f [lindex $span 1]] ps"
    $inst swapMaster $slower
    incr round_swaps
  }
  incr clock_slowed $round_swaps
  if {!$round_swaps} break
}
set arrivals [clock_sink_arrivals]
puts [format "clock tree cells moved to a slower flavour: %d; late arrival %.1f to %.1f ps" $clock_slowed \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# MACRO CLOCKS
# Each data macro hangs on its own buffer from the nearest register leaf (flow/cts.tcl), and the macros came
# out early against the registers that feed their write data: on the repair pass's final database the worst
# path, from returns.input_slot[8]_reg to a data macro's write data, was launched 394.8 ps after the edge and
# captured at 342.2 ps (runs/repair-pass.rst). Each macro's buffer moves one flavour slower at a time while that
# raises the worst setup slack over all the macro's pins, which counts the read paths that a later clock
# shortens, and while the macro's clock stays inside a window from the earliest sink. The macros' clock pins are
# nine single sinks whose arrival is read again after each swap, so their window keeps 6 ps of the skew limit
# as margin where the tree steps keep 12 (the tree steps' window held two macros one flavour short, 8.2 ps
# short of setup on their write data, with the skew at 69.5 ps). Pessimism removal is
# off from here to the end of the setup steps, which makes each timing update about thirty times faster on
# this block and overstates the misses by about 25 ps.
set sta_crpr_enabled 0
proc macro_setup_slack {macro} {
  set worst ""
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set macro_window_ps [expr {1.05 * 74.0}]
set macro_slowed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
    set clock_pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    set driver [clock_driver $clock_pin]
    if {$driver eq ""} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
    if {[llength $loads] != 1} continue
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set macro [get_cells -of_objects $clock_pin]
    while {[set slower [slower_master [$buffer getMaster]]] ne ""} {
      set earliest [tcl::mathfunc::min {*}[dict values [clock_sink_arrivals]]]
      set before [macro_setup_slack $macro]
      set master [$buffer getMaster]
      $buffer swapMaster $slower
      set after [macro_setup_slack $macro]
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$after eq "" || $before eq "" || $after <= $before + 1.0 || $arrival > $earliest + $macro_window_ps} {
        $buffer swapMaster $master
        break
      }
      puts [format "  %s %s -> %s for %s: worst setup slack %.1f -> %.1f ps, clock at %.1f ps" [$buffer getName] \
        [$master getName] [$slower getName] [$inst getName] $before $after $arrival]
      incr macro_slowed
    }
  }
}
puts "macro clock buffers moved to a slower flavour: $macro_slowed"

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}


# FLAVOUR SWAPS ONLY
# The resizer's threshold swap also takes a cell of another kind with the same outline: in a first run of this
# stage it turned 218 BUFx2 into HB2xp67 and 150 BUFx3 into HB3xp67, which are hold delay cells, and func setup
# fell from -118.1 to -471.0 ps. Every swap that changes the cell itself, not only its flavour, is undone
# after each repair.
proc cell_kind {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "" kind
  return $kind
}
proc masters_now {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}
proc undo_other_kinds {label masters} {
  set undone 0
  foreach inst [[ord::get_db_block] getInsts] {
    set before [dict get $masters [$inst getName]]
    if {[cell_kind $before] ne [cell_kind [$inst getMaster]]} {
      $inst swapMaster $before
      incr undone
    }
  }
  puts "$label: $undone swaps to another kind of cell undone"
}

# FUNC SETUP BY THRESHOLD
# Pessimism removal is off (see MACRO CLOCKS), so the repair works with a margin of about 25 ps.
report_worst_slack -max -digits 1
set masters_repair [masters_now]
repair_timing -setup -sequence vt_swap -skip_last_gasp -max_iterations 100
undo_other_kinds "func setup" $masters_repair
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
set masters_repair [masters_now]
repair_timing -setup -sequence vt_swap -skip_last_gasp -max_iterations 100
undo_other_kinds "mbist setup" $masters_repair
report_worst_slack -max -digits 1

# HOLD BUFFERS ON SETUP PATHS
# The hold buffers of global routing sit at the data macros' write data pins, on the worst setup paths, in the
# first flavour; the resizer never swaps them, since the hold cells are kept from its choice. Each one on a
# func path below zero moves one flavour faster while its own hold slack stays above the hold margin.
set hold_margin_ps 3.0
# The paths are read before any swap, since a swap invalidates them.
set hold_buffers [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match HB* [[$inst getMaster] getName]]} {
      dict set hold_buffers [$inst getName] [list $inst [get_full_name $pin]]
    }
  }
}
set hold_buffer_swaps 0
dict for {name pair} $hold_buffers {
  lassign $pair inst pin_name
  set master [$inst getMaster]
  set faster [faster_master $master]
  if {$faster eq ""} continue
  $inst swapMaster $faster
  set hold [get_property [get_pins $pin_name] slack_min]
  if {$hold ne "INF" && $hold < $hold_margin_ps} {
    $inst swapMaster $master
  } else {
    incr hold_buffer_swaps
  }
}
puts "hold buffers on failing setup paths: [dict size $hold_buffers], moved to a faster flavour: $hold_buffer_swaps"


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

# SLEW BY THRESHOLD
# Seven pins on long nets from the macros' read data and into the MBIST clock gate's enable ended 1 to 12 ps
# over the 320 ps limit at SS on extracted wires, after design repair on global-route estimates had left none
# (runs/closure-pass.rst). Their drivers, x1 cells in RVT, move one flavour faster each round while a pin on
# their net is within 20 ps of the limit. The swapped drivers are kept out of the hold step below.
set slew_limit_ps 300.0
set_max_transition $slew_limit_ps [current_design]
set keep_fast [dict create]
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $stream
  return $pins
}
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_violators $build/5_3_eco_slew.rpt]
  set round_swaps 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    set port [[ord::get_db_block] findBTerm $name]
    if {[llength $pin] != 1 && $port ne "NULL"} {
      # An output port: its net's driver is the cell to swap.
      set pin {}
      foreach term [[$port getNet] getITerms] {
        if {[$term isOutputSignal]} {
          set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        }
      }
    } elseif {[llength $pin] != 1} {
      puts "slew round $round: no single pin or port $name"
      continue
    } elseif {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $pin] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set keep_fast [$inst getName] 1
    set faster [faster_master [$inst getMaster]]
    if {$faster eq ""} continue
    puts "slew round $round: $name, driver [$inst getName] [[$inst getMaster] getName] -> [$faster getName]"
    $inst swapMaster $faster
    incr round_swaps
  }
  puts "slew round $round: [llength $pins] pins above $slew_limit_ps ps, $round_swaps drivers moved to a faster flavour"
  if {!$round_swaps} break
}
report_check_types -max_slew -violators

# HOLD BY SLOWER FLAVOURS
# The write data of the data macros missed hold at FF by up to 18.2 ps in the clean pass, from the return
# data stage registers, after the hold buffers of global routing (runs/clean-pass.rst). Hold buffers would
# need new wires. Instead each endpoint still short of hold has the cells of its shortest path, from the
# endpoint back, moved to the next slower flavour (SLVT to LVT to RVT), which keeps every wire. A swap stays
# only while the setup slack through the cell remains above setup_margin_ps; pessimism removal is off, which
# overstates both.
set setup_margin_ps 15.0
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
proc worst_load_slew {inst} {
  set worst 0.0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set output [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
proc slow_for_hold {label} {
  global hold_margin_ps setup_margin_ps slew_limit_ps keep_fast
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
        if {[dict exists $keep_fast [$inst getName]]} continue
        set master [$inst getMaster]
        set slower [slower_master $master]
        if {$slower eq ""} continue
        $inst swapMaster $slower
        set slack [setup_slack_at $inst]
        if {($slack ne "" && $slack < $setup_margin_ps) || [worst_load_slew $inst] > $slew_limit_ps} {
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
report_check_types -max_slew -violators
set sta_crpr_enabled 1

# SWAP LIST
set file [open $build/5_3_eco_swaps.tsv w]
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters_read [$inst getName]]
  set after [$inst getMaster]
  if {[$before getName] eq [$after getName]} continue
  if {[cell_kind $before] ne [cell_kind $after]} {
    puts "swap list: [$inst getName] would change from [$before getName] to [$after getName]"
    exit 1
  }
  puts $file "[$inst getName]\t[$before getName]\t[$after getName]"
  incr swapped
}
close $file
puts "cells to swap to another threshold flavour: $swapped"
