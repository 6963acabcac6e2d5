# SCAN MODE HOLD
# In shift the path from one scan flop's QN to the next one's SI is a wire, and clock skew leaves many of them
# short of hold. In shift and capture the tester clocks cfg_clk in phase with clk, so the few cfg_clk registers
# fed from clk are timed too, and it drives the resets against the clocks, so the reset synchronizers' removal
# is timed. Each such endpoint with too little hold slack gets a hold buffer of its own in
# front of the pin, which lies on no other path. repair_timing -hold stalled on these modes, since it weighs
# every path through the shared reset and scan enable nets. The caller reads the scan mode's SDC first.
proc repair_scan_hold {margin_ps rounds parasitics} {
  set endpoints [concat [get_pins */SI] [get_pins {registers.rdata_out*/D registers.ack_sync.first_stage*/D}] \
    [get_pins {clk_reset.*/RESETN cfg_reset.*/RESETN}]]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set short {}
    foreach pin $endpoints {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin_ps} {
        lappend short $pin
      }
    }
    puts "scan mode hold, round $round: [llength $short] endpoints below $margin_ps ps"
    if {![llength $short]} break
    foreach pin $short {
      set term [sta::sta_to_db_pin $pin]
      set buffer [odb::dbInst_create $block $master "scan_hold_$added"]
      $buffer setLocation {*}[[$term getInst] getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "scan_hold_net_$added"]
      [$buffer findITerm A] connect [$term getNet]
      $term disconnect
      $term connect $net
      [$buffer findITerm Y] connect $net
      incr added
    }
  }
  global_connect
  puts "scan mode hold buffers: $added"
}
