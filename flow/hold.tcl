# HOLD BUFFERS
# repair_timing -hold stalled on this block, since it weighs every path through the shared reset and scan
# enable nets, and it undid whole passes while the ordering loop missed setup. Here each endpoint that is
# short of hold gets delay cells of its own in front of the pin, which lie on no other path. The cell is
# chosen by the deficit at the fast corner, one per round. Its delay at the slow corner, derated, is paid from
# the endpoint's func setup slack, which flow/setup_slack.tcl measures in a session of its own, since the test
# modes run the clocks slowly and cannot tell what a buffer costs at speed.
set hold_cells {
  HB1xp67 12 27
  HB2xp67 18 39
  HB3xp67 25 52
  HB4xp67 33 65
}
set setup_reserve_ps 40
set setup_budget [dict create]

proc read_setup_slack {file_name} {
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    dict set ::setup_budget [lindex $line 0] [lindex $line 1]
  }
  close $file
}

# The smallest cell that covers the deficit, or the largest that the setup budget allows
proc hold_cell {name deficit_ps} {
  set budget [expr {[dict exists $::setup_budget $name] ? [dict get $::setup_budget $name] : 400.0}]
  set chosen ""
  foreach {cell fast_ps slow_ps} $::hold_cells {
    if {$budget - $slow_ps < $::setup_reserve_ps} break
    set chosen [list $cell $slow_ps]
    if {$fast_ps >= $deficit_ps} break
  }
  return $chosen
}

proc insert_hold_buffer {pin cell} {
  set block [ord::get_db_block]
  set term [sta::sta_to_db_pin $pin]
  set name [expr {[info exists ::hold_buffer_count] ? $::hold_buffer_count : 0}]
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "hold_buffer_$name"]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "hold_buffer_net_$name"]
  [$buffer findITerm A] connect [$term getNet]
  $term disconnect
  $term connect $net
  [$buffer findITerm Y] connect $net
  set ::hold_buffer_count [expr {$name + 1}]
}

# SCAN MODE HOLD
# In shift the path from one scan flop's QN to the next one's SI is a wire, and clock skew leaves many of them
# short of hold. In shift and capture the tester clocks cfg_clk in phase with clk, so the few cfg_clk registers
# fed from clk are timed too, and it drives the resets against the clocks, so the reset synchronizers' removal
# is timed. scan_en is data in shift, and its branches reach the SE pins of the register port's cfg_clk flops
# ahead of their delayed clock, so every SE pin and clock gate test enable is an endpoint too. The caller reads
# the scan mode's SDC first.
proc repair_scan_hold {margin_ps rounds parasitics} {
  set endpoints [concat [get_pins */SI] [get_pins */SE] \
    [get_pins {registers.rdata_out*/D registers.ack_sync.first_stage*/D}] \
    [get_pins {clk_reset.*/RESETN cfg_reset.*/RESETN}]]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set short {}
    foreach pin $endpoints {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin_ps} {
        lappend short $pin $slack
      }
    }
    puts "scan mode hold, round $round: [expr {[llength $short] / 2}] endpoints below $margin_ps ps"
    if {![llength $short]} break
    foreach {pin slack} $short {
      insert_hold_buffer $pin [lindex [hold_cell "" [expr {$margin_ps - $slack}]] 0]
      incr added
    }
  }
  global_connect
  puts "scan mode hold buffers: $added"
}

# HOLD BRANCH
# Where the endpoint's own budget is spent, the buffer goes further back on the short path, on the input pin
# with the least hold slack of each gate in turn, up to four gates back, to the first pin whose budget pays.
# At a port register this is the data branch, away from the valid's fan-out to the load enables.
proc hold_target {pin deficit_ps} {
  for {set depth 0} {$depth <= 4} {incr depth} {
    set cell [hold_cell [get_full_name $pin] $deficit_ps]
    if {[llength $cell]} {
      return [list $pin {*}$cell]
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      return {}
    }
    set worst ""
    foreach term [$driver getITerms] {
      if {![$term isInputSignal]} continue
      set input [get_pins -quiet "[$driver getName]/[[$term getMTerm] getName]"]
      if {![llength $input]} continue
      set slack [get_property $input slack_min]
      if {$slack ne "INF" && ($worst eq "" || $slack < $worst_slack)} {
        set worst $input
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      return {}
    }
    set pin $worst
  }
  return {}
}

# MODE HOLD
# Every endpoint of the mode whose SDC was read last, with less hold slack than the margin, gets a buffer when
# its func setup budget can pay for one. On a routed database the caller passes no estimate and
# runs one round, since the new nets have no wires until they are routed.
proc repair_mode_hold {label margin_ps rounds parasitics} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set skipped {}
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 100000 -endpoint_path_count 1]
    # The path ends are read out before any other timing query, which may free their paths.
    set found {}
    foreach path_end $ends {
      lappend found [get_property $path_end endpoint] [get_property $path_end slack]
    }
    set short {}
    set targets {}
    foreach {pin slack} $found {
      set name [get_full_name $pin]
      set target {}
      if {[sta::object_type $pin] eq "Pin"} {
        set target [hold_target $pin [expr {$margin_ps - $slack}]]
      }
      if {![llength $target] || [dict exists $targets [get_full_name [lindex $target 0]]]} {
        if {![llength $target] && [lsearch -exact $skipped $name] < 0} {
          lappend skipped $name
        }
        continue
      }
      lassign $target target_pin cell cost_ps
      set target_name [get_full_name $target_pin]
      dict set targets $target_name 1
      lappend short $target_pin $cell
      if {[dict exists $::setup_budget $target_name]} {
        dict set ::setup_budget $target_name [expr {[dict get $::setup_budget $target_name] - $cost_ps}]
      } else {
        dict set ::setup_budget $target_name [expr {400.0 - $cost_ps}]
      }
    }
    puts "$label hold, round $round: [expr {[llength $found] / 2}] endpoints below $margin_ps ps, [expr {[llength $short] / 2}] buffered"
    if {![llength $short]} break
    foreach {pin cell} $short {
      insert_hold_buffer $pin $cell
      incr added
    }
  }
  global_connect
  puts "$label hold buffers: $added, endpoints left after the last round (ports, or too little setup slack): [llength $skipped]"
  foreach name [lrange $skipped 0 19] {
    puts "  $name"
  }
}
