# RAILS OVER THE MACROS
# The floorplan builds the power grid while the rows still span the core, so the M1 and M2 followpins, and the
# V1 arrays between them, cross every macro, whose M1 to M4 are obstruction. Each such rail, and each such via
# array, is cut back to end a gap short of the macro. The rows end 2 um short of every macro, so no cell loses
# its rail. New via arrays take the old one's parameters with fewer cut columns.
proc trim_rails_at_macros {gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
    }
  }
  set cut_wires 0
  set cut_vias 0
  set new_shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getWireShapeType] ne "FOLLOWPIN"} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        # The parts of the rail outside every keep-out in its height
        set spans [list [list $x0 $x1]]
        set hit 0
        foreach keepout $keepouts {
          lassign $keepout kx0 ky0 kx1 ky1
          if {$y1 <= $ky0 || $y0 >= $ky1 || $x1 <= $kx0 || $x0 >= $kx1} continue
          set hit 1
          set next {}
          foreach span $spans {
            lassign $span a b
            if {$b <= $kx0 || $a >= $kx1} {
              lappend next $span
              continue
            }
            if {$a < $kx0} { lappend next [list $a $kx0] }
            if {$b > $kx1} { lappend next [list $kx1 $b] }
          }
          set spans $next
        }
        if {!$hit} continue
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            error "followpin via without block via definition at [$shape xMin] [$shape yMin]"
          }
          set params [$via getViaParams]
          set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
          set edge [expr {[$params getXBottomEnclosure] > [$params getXTopEnclosure] ? \
            [$params getXBottomEnclosure] : [$params getXTopEnclosure]}]
          foreach span $spans {
            lassign $span a b
            set columns [expr {($b - $a - 2 * $edge + [$params getXCutSpacing]) / $pitch}]
            if {$columns < 1} continue
            set name "[$via getName]_cut_$columns"
            set new_via [$block findVia $name]
            if {$new_via eq "NULL"} {
              set new_via [odb::dbVia_create $block $name]
              $params setNumCutCols $columns
              $new_via setViaGenerateRule [$via getViaGenerateRule]
              $new_via setViaParams $params
              set params [$via getViaParams]
            }
            odb::dbSBox_create $swire $new_via [expr {($a + $b) / 2}] [expr {($y0 + $y1) / 2}] FOLLOWPIN
            incr new_shapes
          }
          incr cut_vias
        } else {
          set layer [$shape getTechLayer]
          foreach span $spans {
            lassign $span a b
            if {$b - $a < 2 * ($y1 - $y0)} continue
            odb::dbSBox_create $swire $layer $a $y0 $b $y1 FOLLOWPIN
            incr new_shapes
          }
          incr cut_wires
        }
        odb::dbSBox_destroy $shape
      }
    }
  }
  puts "rails cut at macros: $cut_wires wires, $cut_vias via arrays, $new_shapes shapes written"
  return [expr {$cut_wires + $cut_vias}]
}
