read_db $::env(ODB)
set block [ord::get_db_block]

# One scan flop's SE moves from the scan enable tree to its own QN.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$inst findITerm QN] getNet]
    puts "SE of [$inst getName] now on its own QN"
    break
  }
}
write_db $::env(DAMAGED)
