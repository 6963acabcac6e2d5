set views $::env(VIEWS)
set corner $::env(CORNER)
source [file join [file dirname [info script]] views_corner.tcl]
read_db $::env(ODB)

# CONSTRAINTS
# The functional SDC as written for the hand-off, without its driving cells. A driving cell on an input would be
# counted into every arc of the model, the clock's included, and the integrating level adds its own drivers.
read_sdc $views/scratch/func_model.sdc
read_spef $views/kiviuq_rob_$corner.spef

# TIMING MODEL
write_timing_model -library_name kiviuq_rob_$corner -cell_name kiviuq_rob $views/kiviuq_rob_$corner.lib
