# SETUP SLACK BY PIN
# Hold buffers are paid for from the func setup slack at the slow corner, the tightest of every mode. Every
# input pin with less than 400 ps is written out, the rest count as 400 ps. The caller has read the func SDC
# and estimated or extracted the parasitics.
proc write_setup_slack {file_name} {
  set file [open $file_name w]
  set count 0
  foreach pin [get_pins -filter "direction == input" *] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 400} {
      puts $file [list [get_full_name $pin] [format %.1f $slack]]
      incr count
    }
  }
  close $file
  puts "func setup input pins below 400 ps: $count"
}
