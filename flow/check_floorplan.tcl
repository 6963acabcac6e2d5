set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/3_place.odb"}]
read_db $database
source [file join [file dirname [info script]] corners.tcl]
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# UTILIZATION
# Cells, taps and macros over the core: 54% at RTL freeze, with six points for port buffers and repair.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
lassign $core core_x0 core_y0 core_x1 core_y1
set utilization [expr {100.0 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "utilization %.1f%%" $utilization]
if {abs($utilization - 54.0) > 6.0} {
  fail [format "utilization %.1f%% is not within 6 points of 54%%" $utilization]
}

# MACROS
# Data macros by bank and half: half 0 west, half 1 east; banks 0 and 1 below, 2 and 3 above;
# even banks in the left column mirrored (MY), odd banks in the right column (R0), pins facing the channel.
set data [dict create]
foreach inst $macros {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name lies outside the core"
  }
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set header [list $name [$inst getOrient] $x0 $y0 $x1 $y1]
    continue
  }
  if {![regexp {banks\\?\[(\d)\\?\].*g_half\\?\[(\d)} $name -> bank half]} {
    fail "$name is no data macro of a bank"
    continue
  }
  dict set data $half $bank [list $name [$inst getOrient] $x0 $y0 $x1 $y1]
}
set middle [expr {($die_x0 + $die_x1) / 2}]
set span [dict create]
foreach half {0 1} {
  if {![dict exists $data $half] || [dict size [dict get $data $half]] != 4} {
    fail "half $half does not have four data macros"
    continue
  }
  set group [dict get $data $half]
  foreach bank {0 1 2 3} {
    lassign [dict get $group $bank] name orient x0 y0 x1 y1
    set expected [expr {$bank % 2 ? "R0" : "MY"}]
    if {$orient ne $expected} {
      fail "$name is $orient, expected $expected"
    }
    if {$half == 0 && $x1 > $middle || $half == 1 && $x0 < $middle} {
      fail "$name is not in the group of half $half"
    }
  }
  foreach {left right} {0 1 2 3} {
    lassign [dict get $group $left] left_name - - left_y0 left_x1
    lassign [dict get $group $right] right_name - right_x0 right_y0
    set channel [expr {$right_x0 - $left_x1}]
    if {$channel < 15.0 || $channel > 25.0 || abs($left_y0 - $right_y0) > 0.01} {
      fail [format "%s and %s do not face a 15 to 25 um channel (%.2f um)" $left_name $right_name $channel]
    }
  }
  foreach {lower upper} {0 2 1 3} {
    if {[lindex [dict get $group $upper] 3] <= [lindex [dict get $group $lower] 3]} {
      fail "bank $upper of half $half is not above bank $lower"
    }
  }
  set xs {}
  foreach bank {0 1 2 3} {
    lappend xs [lindex [dict get $group $bank] 2] [lindex [dict get $group $bank] 4]
  }
  dict set span $half [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
if {![info exists header]} {
  fail "no header macro"
} elseif {[dict size $span] == 2} {
  lassign $header name orient x0 y0 x1 y1
  if {$x0 < [lindex [dict get $span 0] 1] || $x1 > [lindex [dict get $span 1] 0]} {
    fail "$name is not between the two groups"
  }
}

# KEEP-OUTS
# No row and no standard cell within 2 um of a macro. A globally placed database is held to its rows only,
# since its cells are not yet legalized.
set halo 2.0
proc in_keep_out {box} {
  lassign [box_um $box] x0 y0 x1 y1
  foreach macro $::macros {
    lassign [box_um [$macro getBBox]] m0 n0 m1 n1
    if {$x1 > $m0 - $::halo + 0.001 && $x0 < $m1 + $::halo - 0.001 && $y1 > $n0 - $::halo + 0.001 && $y0 < $n1 + $::halo - 0.001} {
      return [$macro getName]
    }
  }
  return ""
}
foreach row [$block getRows] {
  set macro [in_keep_out [$row getBBox]]
  if {$macro ne ""} {
    fail "row [$row getName] reaches within $halo um of $macro"
  }
}
set legalized [expr {![info exists ::env(GLOBAL_PLACEMENT)]}]
set intruders 0
foreach inst [$block getInsts] {
  if {!$legalized} break
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] m0 n0 m1 n1
    if {$x1 > $m0 - $halo + 0.001 && $x0 < $m1 + $halo - 0.001 && $y1 > $n0 - $halo + 0.001 && $y0 < $n1 + $halo - 0.001} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies within $halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie within a macro's keep-out"
}

# PIN SIDES
# Returns and requests south, releases north above their own half, everything else west.
proc side {bterm} {
  upvar die die
  lassign $die die_x0 die_y0 die_x1 die_y1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$y0 <= $die_y0} { return [list bottom $x] }
      if {$y1 >= $die_y1} { return [list top $x] }
      if {$x0 <= $die_x0} { return [list left $x] }
      if {$x1 >= $die_x1} { return [list right $x] }
    }
  }
  return [list none 0]
}

if {[dict size $span] == 2} {
  lassign [dict get $span 0] west_x0 west_x1
  lassign [dict get $span 1] east_x0 east_x1
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [side $bterm] edge x
    set west [expr {$x >= $west_x0 - 5 && $x <= $west_x1 + 5}]
    set east [expr {$x >= $east_x0 - 5 && $x <= $east_x1 + 5}]
    set centre [expr {$x > $west_x1 && $x < $east_x0}]
    if {[regexp {^ret0_} $name]} {
      set rule [list bottom $west "south, under half 0"]
    } elseif {[regexp {^ret1_} $name]} {
      set rule [list bottom $east "south, under half 1"]
    } elseif {[regexp {^req_} $name]} {
      set rule [list bottom $centre "south between the groups"]
    } elseif {[regexp {^rel_data\[(\d+)\]$} $name -> bit]} {
      set rule [list top [expr {$bit < 256 ? $west : $east}] "north above its half"]
    } elseif {[regexp {^rel_} $name]} {
      set rule [list top $centre "north between the groups"]
    } else {
      set rule [list left 1 "west"]
    }
    lassign $rule wanted inside where
    if {$edge ne $wanted || !$inside} {
      fail [format "%s is on the %s edge at x %.2f, expected %s" $name $edge $x $where]
    }
  }
}

# ROUTING LAYERS
# Signals and pins stay on M1 to M7; M8 and M9 carry only the supplies, which reach M9.
set top_signal [[$block getTech] findLayer M7]
set max_routing [$block getMaxRoutingLayer]
if {$max_routing <= 0 || $max_routing > [$top_signal getRoutingLevel]} {
  fail "the routing layer setting ends at level $max_routing, above M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {$supply && "M9" ni $layers} {
    fail "supply [$net getName] has no M9 straps"
  }
  if {!$supply && ("M8" in $layers || "M9" in $layers)} {
    fail "signal [$net getName] has shapes on M8 or M9"
  }
}

# SCAN FLOPS
# Every clk and cfg_clk flop without a reset is a scan flop whose SE is driven from scan_en. The TAP's tck
# flops are not scanned.
proc source_port {pin} {
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} { return "" }
    set pin [[$driver getInst] findITerm A]
  }
}

set scan_flops 0
foreach clock {clk cfg_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match DFFASRHQN* $master]} continue
    if {![string match SDFH* $master]} {
      fail "[$inst getName] on $clock is $master, not a scan flop"
      continue
    }
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      fail "SE of [$inst getName] is not driven from scan_en"
    }
    incr scan_flops
  }
}
foreach register [all_registers -clock [get_clocks tck]] {
  set inst [sta::sta_to_db_inst $register]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    fail "TAP flop [$inst getName] is a scan flop"
  }
}
puts "scan flops: $scan_flops"
if {!$scan_flops} {
  fail "no scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: $database passes"
