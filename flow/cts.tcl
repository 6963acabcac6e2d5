set build $::env(FLOW_BUILD)
read_db $build/3_scan.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The tree is built under capture, where scan_en is low and every clock gate passes the clock.
read_sdc constraints/capture.sdc

# MACRO CLOCK PINS
# The tree builder would put the nine macros on a tree of their own, clocked well before the flops. Their clock
# pins leave the net here and join the register tree's nearest leaf once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" && [[$term getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$term getNet] eq "NULL"} continue
    lappend macro_pins $term
    $term disconnect
  }
}
puts "macro clock pins: [llength $macro_pins]"

# TREE
# LVT buffers keep idle leakage low. Dummy loads are left out, since the tree builder finds no layout for its
# dummy inverter in this library set.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# BRANCH BUFFERS FAR FROM THEIR LOADS
# The tree builder puts a branch's buffer at the branch point. Where the macros lie between that point and the
# loads, the buffer stood in the macro channel: clkbuf_4_0__f_clk_regs and clkbuf_4_1__f_clk_regs, at y = 81.5
# um, drove 14 and 10 leaf buffers along the south edge, 100 to 117 um away, and the return-data registers
# under them were the latest sinks of clk (495 ps, the earliest register 378 ps, at placement estimates), which
# made the skew miss and the hold misses at the return-data and scan-in ports (runs/clean-pass.rst). A buffer
# that drives five loads or more, whose loads' median lies more than move_um away, moves to that median,
# so that the long wire carries one load. Moving these two took the spread of the register sinks' arrivals
# from 123 to 71 ps on the same tree, at placement estimates.
set move_um 60
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [[$term getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 5} continue
  lassign [$inst getLocation] x y
  set mx [median $xs]
  set my [median $ys]
  set distance [ord::dbu_to_microns [expr {abs($mx - $x) + abs($my - $y)}]]
  if {$distance > $move_um} {
    $inst setLocation $mx $my
    puts "moved [$inst getName]: [llength $xs] loads, [format %.1f $distance] um from their median"
    incr moved
  }
}
puts "branch buffers moved to their loads: $moved"

# MACROS ON THE REGISTER TREE
# A leaf qualifies when it drives flops clocked straight from clk, behind no clock gate.
proc ungated_clk_leaf {net} {
  set flops 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    return 0
  }
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[ungated_clk_leaf $net]} {
    lappend leaves [list $inst [[$inst findITerm A] getNet]]
  }
}
puts "ungated clk leaves: [llength $leaves]"

# Each macro gets a buffer of its own beside its clock pins, fed from the net that drives the nearest such leaf.
# The buffer thus stands in parallel with a leaf buffer, and the macro is clocked about when the flops are.
set macros [dict create]
foreach term $macro_pins {
  dict lappend macros [$term getInst] $term
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set count 0
dict for {macro terms} $macros {
  set box [[lindex $terms 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 1]
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$count"]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block "macro_clk_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  puts "[$macro getName]: [llength $terms] clock pins on macro_clkbuf_$count, fed from [$best getName] [ord::dbu_to_microns $best_distance] um away"
  incr count
}
global_connect
detailed_placement

# MACRO CLOCK ALIGNMENT
# Hung beside a leaf buffer, the macros were clocked 381 to 416 ps at SS on the clean pass's final database,
# later than most registers (330 to 400 ps), which made the skew miss and left hold short at their write data
# (runs/clean-pass.rst). Each macro's buffer is therefore fed from the leaf's input net or one or two levels
# further up, whichever brings the macro's arrival nearest the registers' mean. The arrival at each level is
# predicted from the drivers' arrivals, then the choice is measured. Latency is measured as make clock-skew
# measures it, in func, midway between the early and late arrival at SS.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc sink_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
      set time [expr {1e12 * [$path arrival]}]
      if {[dict exists $found $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $side]]
      }
      dict set found $side $time
    }
    $paths finish
  }
  if {[dict size $found] < 2} {
    return ""
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc update_timing {} {
  estimate_parasitics -placement
  with_output_to_variable ignored {
    report_worst_slack -max
    report_worst_slack -min
  }
}

proc macro_latency {buffer} {
  set latencies {}
  foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    lappend latencies [sink_latency [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
  }
  return [mean $latencies]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

update_timing
set registers {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set latency [sink_latency $pin]
  if {$latency ne ""} {
    lappend registers $latency
  }
}
if {![llength $registers]} {
  error "no register clock arrival could be read"
}
set target [mean $registers]
puts [format "register clock arrival at SS: mean %.1f ps, %.1f to %.1f ps" $target \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]

set choices {}
for {set index 0} {$index < $count} {incr index} {
  set buffer [$block findInst macro_clkbuf_$index]
  set net [[$buffer findITerm A] getNet]
  set latency [macro_latency $buffer]
  set driver [net_driver $net]
  set base [sink_latency [get_pins [$driver getName]/Y]]
  set best [list [expr {abs($latency - $target)}] $net $latency]
  for {set level 1} {$level < 3} {incr level} {
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} break
    set predicted [expr {$latency - $base + [sink_latency [get_pins [$driver getName]/Y]]}]
    if {abs($predicted - $target) < [lindex $best 0]} {
      set best [list [expr {abs($predicted - $target)}] $net $predicted]
    }
  }
  lappend choices $buffer [lindex $best 1] $latency [lindex $best 2]
}
foreach {buffer net before predicted} $choices {
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}
update_timing
foreach {buffer net before predicted} $choices {
  puts [format "%s: fed from %s, %.1f ps at SS (%.1f before, %.1f predicted)" [$buffer getName] [$net getName] \
    [macro_latency $buffer] $before $predicted]
}
global_connect
detailed_placement

# CFG_CLK LATENCY
# In the scan modes the tester runs clk and cfg_clk in phase, and the paths between them are timed like any
# other. A chain of buffers at the cfg_clk port brings its mean latency near clk's, so these paths need no
# hold buffers. One buffer is put in to measure its delay, then 70% of the rest, then the remainder, since the
# delay of a buffer depends on what it drives. The chain stands beside the port and is legalized after.
read_sdc constraints/capture.sdc
set port [$block findBTerm cfg_clk]
set port_box [$port getBBox]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_buffers 0
proc insert_delay_buffer {} {
  global block port port_box delay_master delay_buffers
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $delay_master "cfg_clk_delay_$delay_buffers"]
  $buffer setLocation [expr {[$port_box xMax] + 400}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "cfg_clk_delayed_$delay_buffers"]
  $net setSigType CLOCK
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  incr delay_buffers
}
proc latency_gap {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
}

set gap [latency_gap]
set remaining $gap
foreach share {0 0.7 1.0} {
  set step [expr {$delay_buffers ? ($gap - $remaining) / $delay_buffers : 0}]
  set count [expr {$delay_buffers ? int(round($share * $remaining / $step)) : 1}]
  for {set i 0} {$i < $count && $delay_buffers < 40} {incr i} {
    insert_delay_buffer
  }
  set remaining [latency_gap]
}
puts "cfg_clk: [format %.1f $gap] ps below clk, $delay_buffers delay buffers, now [format %.1f $remaining] ps below"
global_connect
detailed_placement

write_db $build/4_1_tree.odb

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the SDC is read again with the tree built. Setup and hold
# are repaired after global routing, on routed estimates: a repair of a fifth of the failing endpoints here
# ran for over half an hour on placement estimates.
read_sdc constraints/func.sdc
check_placement -verbose

write_db $build/4_cts.odb

# REPORT
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1
report_design_area
