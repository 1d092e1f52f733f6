# The clock root of a register: the first driver on its clock pin's net that
# is neither a buffer, an inverter nor a clock gate. A port as root means the
# register sits ahead of the clock controllers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return none }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      set input [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    } else {
      return [$cell getName]
    }
  }
  return none
}

# the cell that drives a pin, through buffers and inverters
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A synchronizer's first stage takes its data from a register of another tree.
proc first_stage {inst root} {
  set source [driver_of [$inst findITerm D]]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} { return 0 }
  return [expr {[clock_root $source] ne $root}]
}
