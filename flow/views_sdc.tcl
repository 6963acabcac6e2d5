set views $::env(VIEWS)
set mode $::env(MODE)
read_db $::env(ODB)
source [file join [file dirname [info script]] corners.tcl]
set_thread_count 4
read_spef -corner slow $views/kiviuq_rob_slow.spef
read_spef -corner fast $views/kiviuq_rob_fast.spef

# CONSTRAINTS
# With the tree built the SDC propagates the clocks and ties each port budget to the register nearest the mean
# arrival at both corners. The written file names that register and can be read without sdc.tcl.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$mode.sdc
write_sdc -no_timestamp $views/kiviuq_rob_$mode.sdc
