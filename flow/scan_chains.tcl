read_db $::env(ODB)
set block [ord::get_db_block]
set chain_count 16

# CLOCK BRANCH OF A PIN
# The clock port and the clock gate nearest to it, through the tree's buffers and inverters.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gate]
}

# NEXT ELEMENT
# From a chain net, through buffers and inverters, to the one scan input (SI of a scan flop or D of a lockup
# latch) or to the chain's scan_out port. Returns {kind instance-or-port parity}.
proc next_element {net parity chain} {
  set found {}
  set queue [list [list $net $parity]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst [expr {$parity ^ 1}]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[string match INV* $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$parity ^ 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "chain $chain: [llength $found] scan inputs follow net [[lindex $item 0] getName]"
  }
  return [lindex $found 0]
}

# TRACE
set errors 0
set lengths {}
set seen [dict create]
set table [open $::env(CHAIN_FILE) w]
puts $table "chain\tposition\tinstance\tkind\tclock_port\tclock_gate\tinverted"
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set position 0
  set flops 0
  set branch ""
  set last ""
  set lockups 0
  while 1 {
    lassign [next_element $net $parity $chain] kind element parity
    if {$kind eq "port"} break
    set name [$element getName]
    if {[dict exists $seen $name]} {
      error "chain $chain: $name is met twice"
    }
    dict set seen $name 1
    set element_branch [clock_branch [$element findITerm CLK]]
    if {$kind eq "flop"} {
      incr flops
      if {$branch ne "" && $element_branch ne $branch} {
        puts "ERROR: chain $chain changes clock branch at $name without a lockup latch"
        incr errors
      }
      set branch $element_branch
      set net [[$element findITerm QN] getNet]
    } else {
      incr lockups
      if {$element_branch ne $branch} {
        puts "ERROR: lockup latch $name is not clocked by the flop before it"
        incr errors
      }
      set branch ""
      set net [[$element findITerm Q] getNet]
    }
    puts $table "$chain\t$position\t$name\t$kind\t[lindex $element_branch 0]\t[lindex $element_branch 1]\t$parity"
    set last $name
    incr position
  }
  if {[string match *first_stage* $last]} {
    puts "ERROR: chain $chain ends on the synchronizer stage $last"
    incr errors
  }
  lappend lengths $flops
  lappend summary [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops $lockups $parity]
  puts "chain $chain: $flops flops, $position elements, output inverted $parity"
}
close $table

# SUMMARY
# One line a chain for the test team: ports, length in flops, lockup latches and whether scan_out carries the
# bit shifted in or its inverse.
if {[info exists ::env(CHAIN_SUMMARY)]} {
  set file [open $::env(CHAIN_SUMMARY) w]
  puts $file "chain\tscan_in\tscan_out\tflops\tlockup_latches\tinverted"
  foreach row $summary {
    puts $file [join $row \t]
  }
  close $file
}

# CHECKS
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      puts "ERROR: scan flop [$inst getName] is on no chain"
      incr errors
    }
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan flops: $scan_flops, on chains: [tcl::mathop::+ {*}$lengths], length spread: $spread"
if {$spread > 8} {
  puts "ERROR: chain lengths differ by $spread flops"
  incr errors
}
if {$errors} {
  error "$errors scan chain errors"
}
