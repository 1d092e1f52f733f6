# usage: HOLD_ODB=DB HOLD_LIST=FILE router scripts/hold_classes.tcl
# Lists each cell of hold repair (hold1, hold2 and so on) with the class of
# the endpoint that it serves, found forward through buffers, delay cells and
# logic:
#   output    an output port
#   macro     a macro input pin
#   scan_link the SI pin of a flop fed straight from another flop's QN
#   scan_port the SI pin of a chain's first flop
#   register  any other flop or clock gate input
# Port buffers that repair sized into delay cells add no cell and are
# counted apart.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_delay {inst} { return [string match HB* [[$inst getMaster] getName]] }
proc is_buffer {inst} { return [regexp {^(HB|BUF)} [[$inst getMaster] getName]] }
proc is_register {inst} { return [expr {[$inst findITerm CLK] ne "NULL"}] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# the first driver behind a pin that is neither a buffer nor a delay cell
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return [list $inst [[$driver getMTerm] getName]] }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc classify {pin} {
  set inst [$pin getInst]
  set name [[$pin getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {$name eq "SI"} {
    set source [source_of $pin]
    if {$source eq "port"} { return scan_port }
    if {[llength $source] == 2 && [lindex $source 1] eq "QN"} { return scan_link }
    return register
  }
  return register
}

set order {output macro scan_link scan_port register}
proc endpoint_class {inst} {
  set found {}
  set seen [dict create]
  set nets [list [output_net $inst]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict lappend found output [$bterm getName] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [is_register $load]} {
          dict lappend found [classify $iterm] [$load getName]/[[$iterm getMTerm] getName]
        } else {
          lappend next [output_net $load]
        }
      }
    }
    set nets $next
  }
  foreach class $::order {
    if {[dict exists $found $class]} { return [list $class [lindex [dict get $found $class] 0]] }
  }
  return {unknown -}
}

set out [open $::env(HOLD_LIST) w]
set counts [dict create]
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(input|output)[0-9]+$} $name] && [is_delay $inst]} {
    incr sized
    continue
  }
  if {![regexp {^hold[0-9]+$} $name]} continue
  lassign [endpoint_class $inst] class endpoint
  dict incr counts $class
  puts $out "$name [[$inst getMaster] getName] $class $endpoint"
}
close $out
set total 0
dict for {class count} $counts {
  puts [format "hold_classes: %-10s %6d" $class $count]
  incr total $count
}
puts [format "hold_classes: %-10s %6d" total $total]
puts [format "hold_classes: port buffers sized into delay cells %d" $sized]
if {[dict exists $counts unknown]} {
  puts "hold_classes: FAIL, [dict get $counts unknown] delay cells reach no endpoint"
  exit 1
}
