lassign $argv table damaged
set file [open $table]
set text [read $file]
close $file

# MBIST_STATUS on another opcode, and its pass and running bits swapped
set count [regsub {instruction MBIST_STATUS 1001} $text {instruction MBIST_STATUS 1010} text]
incr count [regsub {field MBIST_STATUS pass 0 0} $text {field MBIST_STATUS pass 1 1} text]
incr count [regsub {field MBIST_STATUS running 1 1} $text {field MBIST_STATUS running 0 0} text]
if {$count != 3} {
  error "the table no longer has the rows this case damages"
}

set file [open $damaged w]
puts -nonewline $file $text
close $file
