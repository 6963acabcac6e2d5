# CUT RESISTANCE
# The technology LEF gives the cut layers no resistance. Each cut gets the platform's via value, as sign-off
# sets it.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# PARASITICS IN BOTH CORNERS
# In a session with two corners the extractor annotates only the fast one, and the slow corner was timed
# without wires: the flow read +114.2 ps of func setup on the routed database where sign-off read -61.3 ps.
# The parasitics are written out and read back into each corner, which gives sign-off's -61.3 ps. A session
# that only writes the parasitics (flow/views_spef.tcl) loads no corners and sets extract_only.
# A session that needs the parasitics again later names a file to keep them in (keep_spef).
if {![info exists ::extract_only]} {
  if {[info exists ::keep_spef]} {
    set spef_file $::keep_spef
  } else {
    close [file tempfile spef_file /tmp/kiviuq_rcx.spef]
  }
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
  if {![info exists ::keep_spef]} {
    file delete $spef_file
  }
}
