read_db $::env(ODB)
set block [ord::get_db_block]

# SCAN ENABLE OF EVERY SCAN FLOP
# The functional modes cut the paths into SI because scan_en, held low there, holds every SE low. That holds
# only if each SE is driven from scan_en through buffers and an even number of inverters, which is traced here.
proc enable_source {net} {
  set inversions 0
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list $master $inversions]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inversions]
}

set checked 0
set errors 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [enable_source [[$inst findITerm SE] getNet]] source inversions
  if {$source ne "scan_en" || $inversions % 2} {
    puts "ERROR: SE of [$inst getName] comes from '$source' through $inversions inverters"
    incr errors
  }
  incr checked
}
puts "scan flops whose SE follows scan_en: [expr {$checked - $errors}] of $checked"
if {$errors || !$checked} {
  error "the cut of the SI paths does not hold"
}
