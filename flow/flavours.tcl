# Threshold flavours of one cell. A flavour change keeps the cell's outline and pins, so it keeps every wire.
proc faster_master {master} {
  set name [$master getName]
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth]} {
        return $faster
      }
      return ""
    }
  }
  return ""
}
proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$slower ne "NULL" && [$slower getWidth] == [$master getWidth]} {
        return $slower
      }
      return ""
    }
  }
  return ""
}
