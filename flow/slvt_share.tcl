set views $::env(VIEWS)
set limit_pct $::env(SLVT_MAX_PCT)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STANDARD CELLS BY THRESHOLD FLAVOR
# Macros are not standard cells. Well taps, fill and decap (the well tap and spacer classes) carry no logic and
# are counted apart.
set flavors {L R SL SRAM}
foreach flavor $flavors {
  dict set counts $flavor 0
  dict set areas $flavor 0.0
}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] || $flavor ni $flavors} {
    error "[$inst getName] is a [$master getName], of no known threshold flavor"
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
set share_pct [expr {100.0 * [dict get $counts SL] / $cells}]
set area_share_pct [expr {100.0 * [dict get $areas SL] / $area}]

# FIGURES
set figures [open $views/slvt_share.txt w]
puts $figures "slvt_share_pct = [format %.2f $share_pct]"
puts $figures "slvt_area_share_pct = [format %.2f $area_share_pct]"
puts $figures "slvt_max_pct = $limit_pct"
puts $figures "standard_cells = $cells"
puts $figures "standard_cell_area_um2 = [format %.1f $area]"
foreach {flavor name} {SL slvt L lvt R rvt SRAM sram} {
  puts $figures "${name}_cells = [dict get $counts $flavor]"
  puts $figures "${name}_area_um2 = [format %.1f [dict get $areas $flavor]]"
}
puts $figures "physical_only_cells = $physical"
close $figures
puts "SLVT share [format %.2f $share_pct]% of $cells standard cells, [format %.2f $area_share_pct]% of their area"

if {$share_pct > $limit_pct} {
  puts "SLVT share above $limit_pct%"
  exit 1
}
