set views $::env(VIEWS)
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set errors 0
proc fail {text} {
  puts "ERROR: $text"
  incr ::errors
}

# READ THE ABSTRACT
set file [open $views/kiviuq_rob.lef]
set lef [read $file]
close $file
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> lef_width lef_height]} {
  error "no SIZE in the abstract"
}
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
  fail "abstract is $lef_width x $lef_height um, the die $width x $height um"
}
set pins [dict create]
set obstructions [dict create]
set pin ""
set in_obstruction 0
set layer ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin [list "" {}]
  } elseif {$pin ne "" && [regexp {^  END } $line]} {
    set pin ""
  } elseif {[regexp {^  OBS$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^  END$} $line]} {
    set in_obstruction 0
  } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {USE (\w+) ;} $line -> use]} {
    dict set pins $pin [list $use [lindex [dict get $pins $pin] 1]]
  } elseif {[regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x0 y0 x1 y1]} {
    if {$pin ne ""} {
      lassign [dict get $pins $pin] use shapes
      dict set pins $pin [list $use [linsert $shapes end [list $layer $x0 $y0 $x1 $y1]]]
    } elseif {$in_obstruction} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }
}

# SIGNAL PINS
# Every port of the database has one pin, on the edge and layer of its interface: the return and request ports
# on the south edge and the release port on the north edge (M5), everything else on the west edge (M4).
proc wanted_edge {name} {
  if {[regexp {^(ret[01]_|req_)} $name]} {
    return {bottom M5}
  } elseif {[regexp {^rel_} $name]} {
    return {top M5}
  }
  return {left M4}
}
proc edge_of {x0 y0 x1 y1} {
  if {$x0 <= 0.0005} {
    return left
  } elseif {$y0 <= 0.0005} {
    return bottom
  } elseif {abs($x1 - $::width) <= 0.0005} {
    return right
  } elseif {abs($y1 - $::height) <= 0.0005} {
    return top
  }
  return inside
}
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins $name]} {
    fail "port $name has no pin in the abstract"
    continue
  }
  lassign [dict get $pins $name] use shapes
  lassign [wanted_edge $name] edge layer
  if {[llength $shapes] != 1} {
    fail "$name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] shape_layer x0 y0 x1 y1
  set found [edge_of $x0 $y0 $x1 $y1]
  if {$found ne $edge || $shape_layer ne $layer} {
    fail "$name is on the $found edge in $shape_layer, expected the $edge edge in $layer"
  }
  dict incr counts $edge
}
foreach name [dict keys $pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "pin $name of the abstract is no port of the database"
  }
}
puts "signal pins: [dict get $counts bottom] south, [dict get $counts top] north, [dict get $counts left] west"

# SUPPLY PINS
# Each supply has pins on M8 and M9 only, and every bump of the package plan lands on an M9 pin of its own net.
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    fail "no supply pin $name"
    continue
  }
  lassign [dict get $pins $name] found shapes
  if {$found ne $use} {
    fail "$name has USE $found"
  }
  set layers [dict create]
  foreach shape $shapes {
    dict lappend layers [lindex $shape 0] [lrange $shape 1 end]
  }
  if {[lsort [dict keys $layers]] ne {M8 M9}} {
    fail "$name has pins on [lsort [dict keys $layers]], expected M8 and M9"
  }
  dict set supply_shapes $name $layers
  puts "$name: [llength [dict get $layers M8]] M8 and [llength [dict get $layers M9]] M9 pin shapes"
}
set file [open $::env(BUMPS)]
gets $file
set bumps 0
while {[gets $file line] >= 0} {
  lassign [split $line ,] net x y pad
  incr bumps
  set landed 0
  foreach shape [dict get $supply_shapes $net M9] {
    lassign $shape x0 y0 x1 y1
    if {$x1 > $x - $pad / 2 && $x0 < $x + $pad / 2 && $y1 > $y - $pad / 2 && $y0 < $y + $pad / 2} {
      set landed 1
    }
  }
  if {!$landed} {
    fail "bump $net at ($x, $y) has no $net M9 pin under its pad"
  }
}
close $file
if {!$bumps} {
  fail "no bumps read from $::env(BUMPS)"
}
puts "bumps: $bumps, each over an M9 pin of its net"

# OBSTRUCTIONS
# M1 to M7 are obstructed over everything the block has placed or routed, M8 and M9 nowhere.
set bbox [$block getBBox]
set used [list [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]] \
  [ord::dbu_to_microns [$bbox xMax]] [ord::dbu_to_microns [$bbox yMax]]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [list [expr {min([lindex $used 0], [ord::dbu_to_microns [$box xMin]])}] \
    [expr {min([lindex $used 1], [ord::dbu_to_microns [$box yMin]])}] \
    [expr {max([lindex $used 2], [ord::dbu_to_microns [$box xMax]])}] \
    [expr {max([lindex $used 3], [ord::dbu_to_microns [$box yMax]])}]]
}
puts "block contents span ($used) um"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x0 y0 x1 y1
      lassign $used u0 v0 u1 v1
      # Pins sit on the die edge, outside any obstruction that stops short of it.
      if {$x0 <= $u0 + 0.5 && $y0 <= $v0 + 0.5 && $x1 >= $u1 - 0.5 && $y1 >= $v1 - 0.5} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    fail "$layer is not obstructed over the block's contents"
  }
}
foreach layer {M8 M9} {
  if {[dict exists $obstructions $layer]} {
    fail "$layer is obstructed, which would cover the supply pins"
  }
}

if {$errors} {
  error "$errors faults in the abstract"
}
puts "CHECK PASS"
