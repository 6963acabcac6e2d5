lassign $argv lef damaged
set file [open $lef]
set text [read $file]
close $file

# req_valid moved to the west edge, and an M9 obstruction over the whole block
set count [regsub {(PIN req_valid\n(?:[^\n]*\n){3}\s*LAYER) M5 ;\n(\s*RECT)\s+\S+ \S+ \S+ \S+ ;} $text \
  "\\1 M4 ;\n\\2  0 20.0 0.084 20.024 ;" text]
incr count [regsub {(\n  OBS\n)} $text "\\1    LAYER M9 ;\n     RECT  0 0 100 100 ;\n" text]
if {$count != 2} {
  error "the abstract no longer has what this case damages"
}

set file [open $damaged w]
puts -nonewline $file $text
close $file
