yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build $::env(FLOW_BUILD)
set scan_mode [expr {[info exists ::env(SCAN_MODE)] ? $::env(SCAN_MODE) : 0}]
set start [clock seconds]

proc report {text} {
  puts $text
  yosys log $text
}

proc count {args} {
  set file $::build/test_point_count.txt
  tee -q -o $file select -count {*}$args
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {(\d+) objects} $text -> number]} {
    error "no count from select $args"
  }
  return $number
}

# LIBRARIES
# Every cell takes its function from the slow-corner Liberty. ICGx1 has only a state table, which read_liberty
# skips, so it stays a black box and is cut like the macros.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty -lib -nooverwrite $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty -lib $lib_dir/fakeram7_64x256.lib
read_liberty -lib $lib_dir/fakeregfile_128x64.lib
read_verilog -lib tb/netlist/physical_cells.v
read_verilog -lib flow/test_point_cuts.v

# A flop's model also keeps a register for its unused inverted state. Removing it leaves one register per flop.
opt_clean

# NETLIST
read_verilog $::env(NETLIST)
hierarchy -check -top kiviuq_rob
set netlist_cells [count kiviuq_rob/c:*]
set physical_cells [count kiviuq_rob/t:DECAP* kiviuq_rob/t:FILLER* kiviuq_rob/t:TAPCELL* %u %u]
set netlist_flops [count kiviuq_rob/t:SDFH* kiviuq_rob/t:DFF* %u]
set netlist_latches [count kiviuq_rob/t:DLL*]

# MODE PINS
# scan_en at 0 selects D in the SDFH next state, which keeps each test point off the SI of the flop after it.
# The constants go in before flattening. Afterwards every buffer of the scan_en tree is an alias of the port,
# and connect would strip the tree's drivers along with the port's.
yosys cd kiviuq_rob
delete -port w:scan_mode w:scan_en
connect -nomap -set scan_mode 1'b$scan_mode
connect -nomap -set scan_en 1'b0
yosys cd ..

# CUTS
flatten
yosys cd kiviuq_rob
delete t:\$scopeinfo t:DECAP* t:FILLER* t:TAPCELL*
yosys rename -wire -suffix _state t:\$_DFF_P_ t:\$_DFFSR_PPP_ t:\$_DLATCH_P_ %u %u

select -set test_points c:alloc.test_point_reg.IQN_state c:banks*.data_bank.g_half*.test_point_q_reg.IQN_state %u
select -assert-count 9 @test_points
select -write $build/test_points.txt @test_points
set handle [open $build/test_points.txt]
set test_points [lsort [regsub -all -line {^kiviuq_rob/} [string trim [read $handle]] ""]]
close $handle
if {[llength $test_points] != 9} {
  error "found [llength $test_points] test-point flops, expected 9"
}

chtype -set test_point_cut @test_points
chtype -map \$_DFF_P_ flop_cut
chtype -map \$_DFFSR_PPP_ set_reset_flop_cut
chtype -map \$_DLATCH_P_ latch_cut
set flops [count t:flop_cut t:set_reset_flop_cut t:test_point_cut %u %u]
set latches [count t:latch_cut]
set clock_gates [count t:ICGx1_*]
set macros [count t:fakeram7_64x256 t:fakeregfile_128x64 %u]
if {$flops != $netlist_flops || $latches != $netlist_latches} {
  error "cut $flops flops and $latches latches, the netlist has $netlist_flops and $netlist_latches"
}

# Every register, latch, clock gate and macro becomes a cut. Its inputs are compared, its outputs are free
# inputs shared by both copies.
expose -evert t:flop_cut t:set_reset_flop_cut t:latch_cut t:test_point_cut t:ICGx1_* t:fake* %u %u %u %u %u
# Nothing but gates left
select -assert-none c:* t:\$_AND_ t:\$_OR_ t:\$_NOT_ t:\$_ANDNOT_ t:\$_XOR_ t:\$_MUX_ %u %u %u %u %u %d
set logic_cells [count c:*]

# The test-point flops' own next state is not part of the claim.
foreach name $test_points {
  delete -port w:$name.D w:$name.C
}
check -assert
set compared [count o:*]
yosys cd ..

# TWIN COPY
# The twin reads its own value of every test-point flop. Both copies get the same port list, so each carries
# the other's test-point inputs unused.
copy kiviuq_rob twin
yosys cd twin
foreach name $test_points {
  yosys rename $name.Q $name.Q_twin
  add -input $name.Q 1
}
yosys cd kiviuq_rob
foreach name $test_points {
  add -input $name.Q_twin 1
}
yosys cd ..

# MITER
# Merging identical cells folds the two copies into one outside the test points' forward cone. opt -fast
# stops after the round in which opt_merge first merges, so a second round folds the compares it left equal.
miter -equiv -make_outcmp kiviuq_rob twin test_point_miter
hierarchy -top test_point_miter
flatten
hierarchy -top test_point_miter
techmap
opt -fast
opt -fast
opt_clean -purge
set cone_cells [count test_point_miter/c:*]
set cone_outputs [count test_point_miter/o:cmp_* %ci1 test_point_miter/o:cmp_* %d]

report "test_point_proof: netlist [expr {$netlist_cells - $physical_cells}] cells, cut $flops flops, $latches latches, $clock_gates clock gates, $macros macros, $logic_cells gates between them"
report "test_point_proof: scan_mode $scan_mode, scan_en 0, $compared outputs compared, cone of the 9 test points $cone_cells cells reaching $cone_outputs of them"

# PROOF
# ABC's combinational check sweeps the cone with simulation and SAT and settles it in under a second, where
# Yosys sat on the same miter takes minutes.
design -save miter
delete -output test_point_miter/w:cmp_*
aigmap
opt_clean -purge
write_aiger $build/test_point_miter.aig
catch {exec yosys-abc -c "&r $build/test_point_miter.aig; &ps; &cec -m -T 300"} abc_output
yosys log $abc_output
set verdict "no verdict"
regexp {Networks are [^\n]*} $abc_output verdict
report "test_point_proof: ABC [regsub -all { +} $verdict { }]"
set seconds [expr {[clock seconds] - $start}]
if {[regexp {^Networks are equivalent\.} $verdict]} {
  report "test_point_proof: PASS, no register, latch, clock gate, macro input or port depends on a test-point flop ($seconds s)"
  return
}

# COUNTEREXAMPLE
# Differing outputs and test points
design -load miter
tee -q -o $build/test_point_counterexample.txt sat -prove trigger 0 -show-inputs -show-outputs -timeout 300
set handle [open $build/test_point_counterexample.txt]
set text [read $handle]
close $handle
if {![regexp {model found} $text]} {
  error "test_point_proof: FAIL, ABC finds no proof and sat no counterexample ([expr {[clock seconds] - $start}] s)"
}
set values [dict create]
foreach {line signal value} [regexp -all -inline -line {^\s*\\(\S+)\s+(\S+)} $text] {
  dict set values $signal $value
}
set differing {}
foreach name $test_points {
  if {[dict get $values in_$name.Q] ne [dict get $values in_$name.Q_twin]} {
    lappend differing [regsub {\.IQN_state$} $name ""]
  }
}
set observed {}
dict for {signal value} $values {
  if {[string match cmp_* $signal] && $value eq "0"} {
    lappend observed [regsub {\.IQN?_state\.} [string range $signal 4 end] .]
  }
}
report "test_point_proof: [llength $observed] compared outputs differ in the counterexample"
foreach output [lrange $observed 0 19] {
  report "ERROR: $output differs when only these test points differ: [join $differing {, }]"
}
error "test_point_proof: FAIL with scan_mode $scan_mode ([expr {[clock seconds] - $start}] s)"
