set views $::env(VIEWS)
read_db $::env(ODB)

# PARASITICS
# The platform's rules hold a single process corner (DensityModel 0), so the slow and fast files carry the same
# resistance and capacitance. The corners differ only in their cells' Liberty. A file is written for each corner
# so that every timing view has its own.
set ::extract_only 1
source [file join [file dirname [info script]] extraction.tcl]
foreach corner {slow fast} {
  set spef $views/kiviuq_rob_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics extracted from $::env(ODB), which may not be routed"
  }
}
