set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram7_64x256 fakeregfile_128x64}

# LIBERTY OF ONE CORNER
# A session that writes or measures one corner loads only that corner's cells, so no figure can take another
# corner's delays.
suppress_message STA 1212
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
