set build $::env(FLOW_BUILD)
set mode $::env(MODE)
read_db $build/5_2_slew.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] flavours.tcl]
set block [ord::get_db_block]

# SCAN HOLD IN A TEST MODE
# flow/eco.tcl times func and mbist only. On the repair pass's final database one scan input missed hold in
# shift and capture, scan_in[0] to registers.held_addr[7]_reg/SI behind the delayed cfg_clk, by 11.8 ps at SS
# (runs/repair-pass.rst). Each mode is timed in a session of its own, since a second SDC read into a session
# adds to the first. This session takes the swaps chosen so far, reads the routed wires that flow/eco.tcl
# extracted, and slows the cells of each hold path in MODE that ends at a scan input (SI or SE) and that drive
# nothing but scan inputs, so no functional path changes. A swap stays only while the setup slack through the
# cell in MODE stays above the margin. The swap list is written again with every swap.
set hold_margin_ps 3.0
set setup_margin_ps 15.0
set_thread_count 4

set masters_read [dict create]
foreach inst [$block getInsts] {
  dict set masters_read [$inst getName] [$inst getMaster]
}
set swaps_file $build/5_3_eco_swaps.tsv
set file [open $swaps_file]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    puts "swap list: $name is not a $from in the routed database"
    exit 1
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
}
close $file

foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_rcx.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

proc scan_input {pin} {
  return [expr {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {SI SE}}]
}
proc scan_only {cell} {
  set loads 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $output]
    if {[llength $net] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {![scan_input $load]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}
proc setup_slack_at {cell} {
  set worst ""
  foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set slack [get_property $output slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

report_worst_slack -min -digits 1
set slowed 0
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 100000 -endpoint_path_count 1]
  # The paths are read before any swap, since a swap invalidates them.
  set paths {}
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    if {![scan_input $endpoint]} continue
    set cells {}
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || ![$term isOutputSignal] || [[$term getNet] getSigType] eq "CLOCK"} continue
      if {[[[$term getInst] getMaster] isBlock]} continue
      lappend cells [list [$term getInst] [get_cells -of_objects $pin]]
    }
    lappend paths [list [get_full_name $endpoint] $cells]
  }
  set round_swaps 0
  set seen [dict create]
  foreach path $paths {
    lassign $path endpoint cells
    foreach pair $cells {
      lassign $pair inst cell
      if {[dict exists $seen [$inst getName]] || ![scan_only $cell]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      set slower [slower_master $master]
      if {$slower eq ""} continue
      $inst swapMaster $slower
      set slack [setup_slack_at $cell]
      if {$slack ne "" && $slack < $setup_margin_ps} {
        $inst swapMaster $master
      } else {
        puts "  [$inst getName] [$master getName] -> [$slower getName] for $endpoint"
        incr round_swaps
      }
    }
  }
  set scan_ends [llength $paths]
  puts "$mode scan hold, round $round: [llength $ends] endpoints below $hold_margin_ps ps, $scan_ends at scan inputs, $round_swaps cells slowed"
  incr slowed $round_swaps
  if {!$round_swaps} break
}
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1 -group_path_count 5 -endpoint_path_count 1 -format end

set file [open $swaps_file w]
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters_read [$inst getName]]
  set after [$inst getMaster]
  if {[$before getName] eq [$after getName]} continue
  puts $file "[$inst getName]\t[$before getName]\t[$after getName]"
  incr swapped
}
close $file
puts "$mode: $slowed cells slowed on scan paths; cells to swap to another threshold flavour: $swapped"
