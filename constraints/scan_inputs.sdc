# SCAN DATA INPUTS
# A scan flop takes SI only while SE is high, and scan_en holds every SE low in the modes that source this
# file, so no path into SI is functional. The Liberty of the scan flops has no condition on the SI checks, so
# they are cut. Where a chain passes between cfg_clk and clk, the SI path is a crossing and keeps a bound
# instead. The SI pins exist once the scan flops are swapped in, after global placement.
set cfg_clk_cells [dict create]
foreach cell [all_registers -clock [get_clocks cfg_clk] -cells] {
  dict set cfg_clk_cells [get_full_name $cell] 1
}
set scan_data_inputs {}
set scan_crossings {}
foreach pin [get_pins -quiet */SI] {
  set to_cfg_clk [dict exists $cfg_clk_cells [get_full_name [get_cells -of_objects $pin]]]
  # A chain's first SI is driven from its scan_in port, whose delay is given against clk.
  set from_cfg_clk 0
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers]} {
    set from_cfg_clk [dict exists $cfg_clk_cells [get_full_name [get_cells -of_objects [lindex $drivers 0]]]]
  }
  if {$from_cfg_clk != $to_cfg_clk} {
    lappend scan_crossings $pin
  } else {
    lappend scan_data_inputs $pin
  }
}
if {[llength $scan_data_inputs]} {
  set_false_path -to $scan_data_inputs
}

# A chain's crossing between cfg_clk and clk is bounded like the other crossings, to one clk period.
if {[llength $scan_crossings]} {
  set_max_delay 1176 -ignore_clock_latency -to $scan_crossings
  # Asynchronous clocks, no hold check
  set_false_path -hold -to $scan_crossings
}
