set views $::env(VIEWS)
set mode $::env(MODE)
set limit_ps $::env(CLOCK_SKEW_MAX_PS)
read_db $::env(ODB)
source [file join [file dirname [info script]] corners.tcl]
set_thread_count 4
read_spef -corner slow $views/kiviuq_rob_slow.spef
read_spef -corner fast $views/kiviuq_rob_fast.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$mode.sdc

# CLOCK GATES IN SHIFT
# scan_en holds every clock gate open in shift, and OpenSTA passes no rising edge through an ICG whose SE is held
# at 1, which would leave the gated registers out. The case analysis on scan_en is lifted for this measurement
# only. The enable does not change the delay of the clock path.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# TOOL REPORTS
# report_clock_skew takes the worst launch and capture pair that has a path, clock gate enables included, and
# adds the derates and the uncertainty. It is kept for comparison only.
set corners {slow fast}
foreach corner $corners {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1 > $views/scratch/report_clock_skew_${mode}_$corner.txt
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -clocks clk -scenes $corner -digits 1
}

# CLOCK SINKS
# Flop and latch clock pins, and the macros' clock pins. Clock gates belong to the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] [list $pin register]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {clk rclk wclk}} {
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      dict set sinks [get_full_name $pin] [list $pin macro]
    }
  }
}

# ARRIVALS
# The earliest and latest arrival of each clock at a pin, by corner, in seconds. Every sink of clk takes the
# rising edge, so a clock's falling edge is kept under a name of its own.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock edge]} continue
      if {$edge eq "v"} {
        append clock " fall"
      }
      set time [$path arrival]
      if {[dict exists $found $clock $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
      }
      dict set found $clock $corner $side $time
    }
    $paths finish
  }
  return $found
}

# A sink's latency is taken midway between its early and late arrival, so that the skew is the tree's own and
# the 5% derates stay out of it.
set unclocked {}
set latencies {}
set slow_order {}
dict for {name sink} $sinks {
  lassign $sink pin kind
  set arrivals [clock_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked $name
    continue
  }
  if {![dict exists $arrivals clk]} continue
  foreach corner $corners {
    set early [expr {1e12 * [dict get $arrivals clk $corner min]}]
    set late [expr {1e12 * [dict get $arrivals clk $corner max]}]
    set latency [expr {($early + $late) / 2}]
    dict lappend latencies $corner,all $latency
    dict lappend latencies $corner,$kind $latency
    dict lappend latencies $corner,early $early
    dict lappend latencies $corner,late $late
    if {$corner eq "slow"} {
      lappend slow_order [list $name [format %.1f $latency]]
    }
  }
}
set slow_order [lsort -real -index 1 $slow_order]
puts "clk sinks: [llength $slow_order], of which macro clock pins: [llength [dict get $latencies slow,macro]]"
puts "earliest at the slow corner: [lrange $slow_order 0 4]"
puts "latest at the slow corner: [lrange $slow_order end-4 end]"
if {[llength $unclocked]} {
  puts "register clock pins without a clock: [llength $unclocked], for example [lrange $unclocked 0 4]"
}

# FIGURES
set figures [open $views/scratch/clock_skew_$mode.txt w]
proc figure {key value} {
  puts $::figures "$key = $value"
  puts "$key = $value"
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set worst 0.0
foreach corner $corners {
  set skew [spread [dict get $latencies $corner,all]]
  set worst [expr {max($worst, $skew)}]
  figure clk_skew_${mode}_${corner}_ps [format %.1f $skew]
  figure clk_skew_${mode}_${corner}_registers_ps [format %.1f [spread [dict get $latencies $corner,register]]]
  set earliest [tcl::mathfunc::min {*}[dict get $latencies $corner,early]]
  set latest [tcl::mathfunc::max {*}[dict get $latencies $corner,late]]
  figure clk_skew_${mode}_${corner}_with_derates_ps [format %.1f [expr {$latest - $earliest}]]
  set report_file [open $views/scratch/report_clock_skew_${mode}_$corner.txt]
  if {[regexp {Clock clk\n(?:[^\n]*\n)*?\s*(-?[\d.]+) setup skew} [read $report_file] -> reported]} {
    figure clk_report_clock_skew_${mode}_${corner}_ps $reported
  }
  close $report_file
  foreach kind {register macro} {
    set values [dict get $latencies $corner,$kind]
    figure clk_insertion_${mode}_${corner}_${kind}_min_ps [format %.1f [tcl::mathfunc::min {*}$values]]
    figure clk_insertion_${mode}_${corner}_${kind}_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]
  }
}
figure clk_skew_${mode}_ps [format %.1f $worst]
figure clk_sinks_${mode} [llength $slow_order]
figure clk_unclocked_sinks_${mode} [llength $unclocked]
if {$mode eq "func"} {
  figure clk_insertion_min_ps [format %.1f [tcl::mathfunc::min {*}[dict get $latencies fast,all]]]
  figure clk_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}[dict get $latencies slow,all]]]
  figure clk_skew_max_ps $limit_ps
}
close $figures

# CHECK
if {[llength $unclocked]} {
  puts "skew in $mode is not measured over every register"
  exit 1
}
if {$worst > $limit_ps} {
  puts "clk skew in $mode [format %.1f $worst] ps, above $limit_ps ps"
  exit 1
}
