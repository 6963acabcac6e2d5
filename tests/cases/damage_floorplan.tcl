# Damages a placed database: one macro turned, a cell and a row in a keep-out, a release pin on the west edge.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {banks\\?\[0\\?\].*g_half\\?\[0} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set macro_box [$inst getBBox]
    puts "flipped [$inst getName] to R0"
  }
}
foreach inst [$block getInsts] {
  if {[string match "_1000*" [$inst getName]]} {
    $inst setLocation [expr {[$macro_box xMax] + 540}] [expr {[$macro_box yMin] + 2700}]
    puts "moved [$inst getName] into the keep-out"
    break
  }
}
set row [lindex [$block getRows] 0]
set site [$row getSite]
odb::dbRow_create $block damaged_row $site [expr {[$macro_box xMax] + 540}] [expr {[$macro_box yMin] + 2700}] R0 HORIZONTAL 10 [$site getWidth]
puts "added a row in the keep-out"

set bterm [$block findBTerm rel_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 50000 100 50048
$bpin setPlacementStatus PLACED
puts "moved rel_valid to the west edge"
write_db $::env(FLOW_BUILD)/damaged.odb
