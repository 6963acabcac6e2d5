set build $::env(ECO_BUILD)
set constraints $::env(CONSTRAINTS)
read_db $::env(START_ODB)
source [file join [file dirname [info script]] .. flow corners.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The routed wires as sign-off extracts them, from the session that timed the start database. Extracting here
# would drop the router's patches from every wire of the database that this stage writes. New nets have no
# wires until they are routed, and the nets that the insertions change lose their extracted wires, so both are
# timed without wire here. That makes every new delay cell's input and output arrive earlier than on the
# routed database, which errs on the side of hold.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
set ::clock_tree_built 1
read_sdc $constraints/shift.sdc

# The global router records every net that the edits below change, and routes only those.
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] .. flow grt_layers.tcl]
global_route -start_incremental

# SHORT SE PINS
# The hold margin covers the gap between the estimate made here and the routed wires. The margin of 55 ps lies
# above the worst loss measured on SE pins that were within 30 ps on global-route estimates (50.5 ps at SS,
# runs/hold-gap.rst).
set margin_ps 55.0
set enable_pins {}
foreach pin [get_pins -quiet */SE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    lappend enable_pins $pin
  }
}

proc hold_slacks {pins} {
  set slacks [dict create]
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $pins \
        -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  return $slacks
}

set slacks [hold_slacks $enable_pins]
set short [dict create]
dict for {name slack} $slacks {
  if {$slack >= $margin_ps} continue
  set net [get_full_name [get_nets -of_objects [get_pins $name]]]
  dict lappend short $net $name
}
if {![dict size $short]} {
  error "no SE pin is below the hold margin of $margin_ps ps"
}

# DELAY ON THE SHORT BRANCHES
# Each branch of the scan_en tree whose SE pins are short gets a buffer of its own that drives those pins, and
# delay cells in front of that buffer, one at a time until the worst of its pins meets the margin at both
# corners. The buffer keeps the pins' slew where it was, and each delay cell drives one input only. The other
# loads of the branch keep their timing.
# insert_buffer appends a number to the names that it is given, so the new cell and net are named again.
proc insert_named {cell loads location name net_name} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location -buffer_name $name \
    -net_name $net_name
  set net [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      [$term getInst] rename $name
    }
  }
  $net rename $net_name
  if {[llength [get_cells -quiet $name]] != 1 || [llength [get_nets -quiet $net_name]] != 1} {
    error "insert_buffer left no $name driving $net_name"
  }
}

set drive_cell BUFx4f_ASAP7_75t_L
set delay_cell HB4xp67_ASAP7_75t_L
set most_cells 8
set added {}
set changed_nets {}
set branch 0
dict for {net pins} $short {
  set x 0
  set y 0
  foreach name $pins {
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set location [list [expr {$x / [llength $pins] / 1000.0}] [expr {$y / [llength $pins] / 1000.0}]]
  lappend changed_nets $net

  insert_named $drive_cell $pins $location eco1_se_drive_$branch eco1_se_net_$branch
  lappend added eco1_se_drive_$branch
  lappend changed_nets eco1_se_net_$branch
  set input eco1_se_drive_$branch/A
  set stage 0
  while 1 {
    set worst [tcl::mathfunc::min {*}[dict values [hold_slacks [get_pins $pins]]]]
    puts [format "branch %s: %d SE pins, %d delay cells, worst hold %.1f ps" $net [llength $pins] $stage $worst]
    if {$worst >= $margin_ps} break
    if {$stage == $most_cells} {
      error "branch $net still short of the margin after $most_cells delay cells"
    }
    set name eco1_se_delay_${branch}_$stage
    insert_named $delay_cell [list $input] $location $name eco1_se_net_${branch}_$stage
    lappend added $name
    lappend changed_nets eco1_se_net_${branch}_$stage
    set input $name/A
    incr stage
  }
  incr branch
}

# ROOM FOR THE NEW CELLS
# Each new cell takes the place of the nearest filler or decap that is wide enough, in its row and
# orientation, so no other cell moves. What is left of that gap is filled again below.
set removed {}
foreach name $added {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate [$block getInsts] {
    set master [$candidate getMaster]
    if {![$master isFiller] || [$master getWidth] < $width} continue
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no filler or decap is wide enough for $name"
  }
  lassign [$best getLocation] bx by
  set orientation [$best getOrient]
  lappend removed "[$best getName] [[$best getMaster] getName]"
  odb::dbInst_destroy $best
  $inst setOrient $orientation
  $inst setLocation $bx $by
  $inst setPlacementStatus PLACED
  puts [format "%s at (%.3f, %.3f) um in place of %s, %.1f um from where it was asked" $name \
    [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [lindex $removed end] [expr {$best_distance / 1000.0}]]
}
filler_placement -prefix ECO1_FILL_ {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# GLOBAL ROUTE OF THE CHANGED NETS
# Only the nets whose pins changed lose their wires and are routed again.
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# RECORD
set file [open $build/7_1_place_changes.tsv w]
puts $file "kind\tname\tdetail"
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file "added\t$name\t[[$inst getMaster] getName] ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}
foreach entry $removed {
  puts $file "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    puts $file "fill\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
foreach name [lsort -unique $changed_nets] {
  puts $file "net\t$name\t[llength [[$block findNet $name] getITerms]] pins"
}
close $file
puts "delay cells added: [llength $added]; fillers and decaps taken out: [llength $removed]; nets rerouted: [llength [lsort -unique $changed_nets]]"

write_db $build/7_1_place.odb
