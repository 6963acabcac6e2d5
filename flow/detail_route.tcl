set build $::env(FLOW_BUILD)
read_db $build/5_1_repair.odb
source [file join [file dirname [info script]] corners.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# FILL
# Decaps and fillers go in before detailed routing, so that the router sees their rails. A gap takes a cell of
# its neighbours' threshold implant. SLVT gaps get fillers only, since SLVT decaps leak most.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DETAILED ROUTE
# Twelve threads peaked at 40 GB of the machine's 48 on the first global route, so no more are given.
set_thread_count 12
# A violation report after every iteration shows where the router is stuck while it runs.
detailed_route -droute_end_iter 64 \
  -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas

write_db $build/5_2_route.odb
