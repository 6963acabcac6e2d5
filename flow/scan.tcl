set build $::env(FLOW_BUILD)
read_db $build/3_place.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set chain_count 16

# CLOCK BRANCHES
# A scan flop's branch is its clock port and the clock gate nearest that port on the way to it. A chain
# changes branch only through a lockup latch.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gate]
}

# FLOPS BY BRANCH
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend branches [clock_branch [$inst findITerm CLK]] $inst
}

# ORDER
# Within a branch the flops run in a serpentine over rows 5.4 um high. Branches follow each other by clock port
# and then by the x of their centre, so that a chain seldom changes branch. The cfg_clk flops come first, so
# that every chain ends on a clk flop and scan_out, which is timed against clk, crosses no domain.
set row_height [ord::microns_to_dbu 5.4]
proc serpentine {insts row_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set branch_keys {}
dict for {branch insts} $branches {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend branch_keys [list [lindex $branch 0] [expr {$sum / [llength $insts]}] $branch]
  puts "branch $branch: [llength $insts] flops"
}
set sequence {}
foreach item [lsort -integer -index 1 $branch_keys] {
  set branch [lindex $item 2]
  foreach inst [serpentine [dict get $branches $branch] $row_height] {
    lappend sequence [list $inst $branch]
  }
}
set sequence_sorted {}
foreach port {cfg_clk clk} {
  foreach item $sequence {
    if {[lindex $item 1 0] eq $port} {
      lappend sequence_sorted $item
    }
  }
}
if {[llength $sequence_sorted] != [llength $sequence]} {
  error "scan flops on a clock other than clk and cfg_clk"
}
set sequence $sequence_sorted

# CHAINS
# The sequence is cut into chains whose lengths differ by one flop at most. No chain ends on the first stage of
# a synchronizer, whose output may only feed the second stage.
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  if {[string match *first_stage* [[lindex $members end 0] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chains $members
  incr start $length
}

# STITCH
# SI of each flop takes the QN of the one before it. Where the branch changes, a DLLx1 lockup latch clocked by
# the launching flop's clock holds the bit through the high phase, so the capturing branch may be late by up to
# half a period. Each latch is placed beside the launching flop, so that the tree clusters it with that flop.
# Placed midway, one lay at the end of a long leaf net, with 86 ps of clock slew at TT against 60.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set chain 0
foreach members $chains {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_inst ""
  set previous_branch ""
  foreach item $members {
    lassign $item inst branch
    if {$previous_inst ne "" && $branch ne $previous_branch} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_inst $inst
    set previous_branch $branch
  }

  # The chain's last QN drives scan_out in place of the tie cell.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  foreach term [$tie_net getITerms] {
    odb::dbInst_destroy [$term getInst]
  }
  $out_term disconnect
  odb::dbNet_destroy $tie_net
  $out_term connect $previous_net
  puts "chain $chain: [llength $members] flops"
  incr chain
}
puts "lockup latches: $lockups"
global_connect

# LEGALIZE AND BUFFER
# The new nets to the scan ports are long, so they get design rule repair like any other net.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins mbist.running_reg/QN]
detailed_placement
estimate_parasitics -placement
repair_design
read_sdc constraints/func.sdc
detailed_placement
check_placement -verbose

write_db $build/3_scan.odb
write_verilog $build/3_scan.v
