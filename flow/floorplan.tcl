source [file join [file dirname [info script]] corners.tcl]

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

set build $::env(FLOW_BUILD)
read_verilog $build/1_synth.v
link_design kiviuq_rob
read_sdc constraints/func.sdc
check_setup -verbose
set block [ord::get_db_block]

# SYNTHESIS BUFFERS
# ABC buffers fanout without knowing where the loads will be. repair_design buffers those nets again after
# global placement.
remove_buffers

# DIE
# The partition strip fixes the aspect ratio at 1.5. The height is a flow setting, chosen for 54% utilization.
set die_height $::env(DIE_HEIGHT)
set die_width [expr {1.5 * $die_height}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# MACROS
# Each half of the line has its own group: two columns of two banks, pin sides facing a shared channel.
# The left column is mirrored (MY) so that its pins, on the left edge in R0, face the channel too.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set macro_width 33.25
set macro_height 46.8
set channel 20.0
set row_gap 4.05
set group_width [expr {2 * $macro_width + $channel}]
set group_inset 9.72
set bottom_row [snap [expr {($die_height - 2 * $macro_height - $row_gap) / 2 - 3}] 0.27]
set top_row [expr {$bottom_row + $macro_height + $row_gap}]
set group_left [dict create \
  0 [expr {$core_margin + $group_inset}] \
  1 [expr {$die_width - $core_margin - $group_inset - $group_width}]]

set data_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set name [$inst getName]
  if {![regexp {banks\\?\[(\d)\\?\].*g_half\\?\[(\d)} $name -> bank half]} {
    error "cannot tell bank and half of $name"
  }
  set column [expr {$bank % 2}]
  set x [expr {[dict get $group_left $half] + $column * ($macro_width + $channel)}]
  set y [expr {$bank < 2 ? $bottom_row : $top_row}]
  place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation [expr {$column ? "R0" : "MY"}]
  incr data_macros
}
if {$data_macros != 8} {
  error "found $data_macros data macros, expected 8"
}

# The header macro sits in the centre below the ordering logic, pins to the west.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set header $inst
  }
}
set header_width [ord::dbu_to_microns [[$header getMaster] getWidth]]
place_macro -macro_name [$header getName] \
  -location [list [snap [expr {($die_width - $header_width) / 2}] 0.054] $bottom_row] -orientation R0

# PINS
# Returns and requests come from the controller on the south edge, releases leave north, the rest enters west.
set west_span "[expr {[dict get $group_left 0] - 4}]-[expr {[dict get $group_left 0] + $group_width + 4}]"
set east_span "[expr {[dict get $group_left 1] - 4}]-[expr {[dict get $group_left 1] + $group_width + 4}]"
set middle_span "[expr {[dict get $group_left 0] + $group_width + 8}]-[expr {[dict get $group_left 1] - 8}]"
proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Wide buses keep their bit order along the edge, as the macros' data pins do.
set_io_pin_constraint -region bottom:$west_span -pin_names [get_ports ret0_*]
set_io_pin_constraint -region bottom:$middle_span -pin_names [get_ports req_*]
set_io_pin_constraint -region bottom:$east_span -pin_names [get_ports ret1_*]
set_io_pin_constraint -group -order -pin_names [bits ret0_data 0 255]
set_io_pin_constraint -group -order -pin_names [bits ret1_data 0 255]
set_io_pin_constraint -region top:$west_span -pin_names [bits rel_data 0 255]
set_io_pin_constraint -region top:$east_span -pin_names [bits rel_data 256 511]
set_io_pin_constraint -group -order -pin_names [bits rel_data 0 255]
set_io_pin_constraint -group -order -pin_names [bits rel_data 256 511]
set_io_pin_constraint -region top:$middle_span -pin_names [get_ports {rel_valid rel_ready rel_requester[*] rel_txn[*] rel_bypass}]
set_io_pin_constraint -region left:* -pin_names [get_ports {rst_n cfg_rst_n trst_n reg_* tms tdi tdo scan_*}]

# The clocks enter at mid-height, between the macro rows, so that the trunk to both groups is short.
set_io_pin_constraint -region left:[expr {$die_height / 2 - 8}]-[expr {$die_height / 2 + 8}] -pin_names [get_ports {clk cfg_clk tck}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.336

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps at 50 um pitch, centred on the die, alternate VDD and VSS in both directions.
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps [open $build/bumps.csv w]
puts $bumps "net,x,y,pad"
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    puts $bumps "$net,[expr {$first_x + $i * $bump_pitch}],[expr {$first_y + $j * $bump_pitch}],$pad"
  }
}
close $bumps

# The rows are cut 2 um short of every macro before the grid is built, so that the M1 and M2 followpins end
# there too. Built over whole rows, they crossed every macro's M1 to M4 obstruction.
cut_rows -halo_width_x 2 -halo_width_y 2

# M9 and M8 straps run in groups of four under the bump columns and rows. Under each 16 um pad VDD lies 6 um
# and VSS 2 um either side of its centre, so every bump has two straps of its own rail under it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
foreach {layer first} [list M8 $first_y M9 $first_x] {
  set offset [expr {$first - $core_margin - 6}]
  add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 2.4 -pitch $bump_pitch -offset $offset -nets {VDD VSS}
  add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 2.4 -pitch $bump_pitch -offset [expr {$offset + 8}] -nets {VSS VDD}
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The macros' supply pins are horizontal M4 bars, picked up by M5 straps over each macro.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# TAPS
# Rows stop 2 um short of every macro, which is the keep-out. Taps stand every 25 um, inside the kit's 30.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
global_connect

# REPORT AND WRITE
report_design_area
write_db $build/2_floorplan.odb
write_verilog $build/2_floorplan.v
