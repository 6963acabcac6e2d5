# Puts the tool's own input and clock pins, timed without derates, into a delivered timing model.
lassign $argv delivered tool damaged
source [file join [file dirname [info script]] .. .. flow views_model_common.tcl]

set file [open $delivered]
set text [read $file]
close $file
set file [open $tool]
set tool_text [read $file]
close $file

set tool_pins [dict create]
foreach pin [liberty_pins $tool_text] {
  lassign $pin name from to
  set block [string range $tool_text $from $to]
  if {[regexp {direction : input;} $block]} {
    dict set tool_pins $name $block
  }
}
set swapped 0
foreach pin [lreverse [liberty_pins $text]] {
  lassign $pin name from to
  if {[dict exists $tool_pins $name]} {
    set text [string replace $text $from $to [dict get $tool_pins $name]]
    incr swapped
  }
}
if {$swapped < 100} {
  error "only $swapped input pins of $tool found in $delivered"
}
set file [open $damaged w]
puts -nonewline $file $text
close $file
puts "$damaged: $swapped input and clock pins taken from $tool"
