# Copies the margin tables and takes 1 ps off the ECO's func setup slack at SS.
lassign $argv from to
file mkdir $to $to/release $to/eco1
foreach path [glob $from/*.tsv $from/release/clock_skew.txt $from/eco1/clock_skew.txt] {
  file copy -force $path $to/[string range $path [string length $from]+1 end]
}
set file [open $to/eco1_func.tsv]
set text [read $file]
close $file
if {![regexp {func\tslow\tsetup_ps\t([-0-9.]+)} $text -> slack]} {
  error "no func setup slack at SS in $to/eco1_func.tsv"
}
regsub {func\tslow\tsetup_ps\t[-0-9.]+} $text "func\tslow\tsetup_ps\t[format %.1f [expr {$slack - 1.0}]]" text
set file [open $to/eco1_func.tsv w]
puts -nonewline $file $text
close $file
