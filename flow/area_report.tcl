read_db $::env(ODB)
set block [ord::get_db_block]
set target_utilization 0.54
set aspect 1.5
set core_margin 1.08

# AREAS
# Standard cells count without fill and decap, taps included, as in the utilization of the floorplan.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core that holds cells, taps and macros at the target utilization, and the die around it at 1.5 times
# its height.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_now [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set core_needed [expr {($cell_area + $tap_area + $macro_area) / $target_utilization}]
set height [expr {(2 * $core_margin * $aspect + 2 * $core_margin
  + sqrt(pow(2 * $core_margin * $aspect + 2 * $core_margin, 2) - 4 * $aspect * (4 * $core_margin * $core_margin - $core_needed)))
  / (2 * $aspect)}]

set report [open $::env(AREA_FILE) w]
puts $report "standard_cell_area_um2 = [format %.1f $cell_area]"
puts $report "tap_area_um2 = [format %.1f $tap_area]"
puts $report "macro_area_um2 = [format %.1f $macro_area]"
puts $report "die_um = [format %.2f [ord::dbu_to_microns [$die dx]]] x [format %.2f [ord::dbu_to_microns [$die dy]]]"
puts $report "utilization_pct = [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_now}]]"
puts $report "outline_54pct_um = [format %.2f [expr {$aspect * $height}]] x [format %.2f $height]"
close $report
puts [exec cat $::env(AREA_FILE)]
