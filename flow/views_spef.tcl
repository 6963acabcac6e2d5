set views $::env(VIEWS)
read_db $::env(ODB)

# PARASITICS
# The platform's rules hold a single process corner (DensityModel 0), so the parasitics are the same at every
# corner and the corners differ only in their cells' Liberty. The file is extracted once and delivered under
# each corner's name, so that every timing view has its own.
set ::extract_only 1
source [file join [file dirname [info script]] extraction.tcl]
set spef $views/kiviuq_rob_slow.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics extracted from $::env(ODB), which may not be routed"
}
foreach corner {fast typical} {
  file copy -force $spef $views/kiviuq_rob_$corner.spef
}
