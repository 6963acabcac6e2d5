# PORT-REFERENCED CONSTRAINTS
# A mode's SDC with every port delay taken against its clock port instead of a register's clock pin, so that
# the flat design and the model see the same numbers. The bounds that ignore clock latency (the reset inputs,
# scan_in[0] into a cfg_clk register, the crossings) are left out. A model arc holds the clock insertion of
# its register, so such a bound cannot be put on it, and the ports are written and compared as the plain
# checks against the clock port that they are.
proc model_constraints {sdc_file} {
  set file [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  regsub -all {\s-reference_pin\s+(\[get_pins \{[^\}]*\}\]|\[get_pins [^\]]*\]|\S+)} $text {} text
  set kept {}
  foreach line [split $text \n] {
    if {[string match "set_max_delay -ignore_clock_latency*" $line]} continue
    lappend kept $line
  }
  return [join $kept \n]
}

# LIBERTY PIN GROUPS
# Each pin group of a library as {name first last}, the range of characters from pin( to its closing brace.
proc liberty_pins {text} {
  set pins {}
  set start 0
  while {[regexp -indices -start $start {pin\("([^"]+)"\) \{} $text header name_range]} {
    set depth 0
    for {set index [lindex $header 1]} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    if {$depth != 0} {
      error "unbalanced pin group at character [lindex $header 0]"
    }
    lappend pins [list [string range $text {*}$name_range] [lindex $header 0] $index]
    set start [expr {$index + 1}]
  }
  return $pins
}

# The timing groups of one pin group, each up to the next.
proc liberty_timing_groups {block} {
  set starts [lmap range [regexp -all -inline -indices {timing\(\) \{} $block] {lindex $range 0}]
  set groups {}
  foreach start $starts end [concat [lrange $starts 1 end] [string length $block]] {
    lappend groups [string range $block $start [expr {$end - 1}]]
  }
  return $groups
}
