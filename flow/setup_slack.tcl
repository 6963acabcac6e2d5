set build $::env(FLOW_BUILD)
read_db $::env(ODB)
source [file join [file dirname [info script]] corners.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
if {[info exists ::env(EXTRACT)]} {
  source [file join [file dirname [info script]] extraction.tcl]
} else {
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] setup_budget.tcl]
write_setup_slack $::env(SLACK_FILE)
