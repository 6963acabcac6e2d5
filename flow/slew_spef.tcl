read_db $::env(SLEW_SOURCE)

# PARASITICS FOR THE SLEW REPAIR
# Extraction changes the database's wires (on a routed test design it shortened the wires of 289 of 445 nets by
# 5 to 10 nm, and the detailed router then found their pins unvisited), so a session that extracts never writes
# its database. The slew repair reads the parasitics from this session's file.
set ::extract_only 1
source [file join [file dirname [info script]] extraction.tcl]
file delete $::env(SLEW_SPEF)
write_spef $::env(SLEW_SPEF)
if {![file exists $::env(SLEW_SPEF)]} {
  error "no parasitics extracted from $::env(SLEW_SOURCE)"
}
