source [file join [file dirname [info script]] load.tcl]
read_db $build/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The chip's supply lands on the top straps. Each net gets one point at
# every supply_pitch along the straps, on the straps nearest a lattice of
# that pitch, with the two nets half a pitch apart.
set core [$block getCoreArea]
set output [open $::env(POWER_SOURCES) w]
puts $output "# Written by flow/power_sources.tcl from $build/6_final.odb: supply points on the $supply_layer straps, $supply_pitch um apart for each net."
puts $output "\[power\]"
set shift 0.0
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "power sources: $net has no strap on $supply_layer"
  }
  set points {}
  lassign [lindex $straps 0] x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set across {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    lappend across [expr {$vertical ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  }
  set across [lsort -real -unique $across]
  set low [expr {($vertical ? [$core xMin] : [$core yMin]) / double($dbu)}]
  set high [expr {($vertical ? [$core xMax] : [$core yMax]) / double($dbu)}]
  set along_low [expr {($vertical ? [$core yMin] : [$core xMin]) / double($dbu)}]
  set along_high [expr {($vertical ? [$core yMax] : [$core xMax]) / double($dbu)}]
  set chosen {}
  for {set line [expr {$low + $shift + $supply_pitch / 2.0}]} {$line < $high} {set line [expr {$line + $supply_pitch}]} {
    set best ""
    foreach middle $across {
      if {$best eq "" || abs($middle / $dbu - $line) < abs($best / $dbu - $line)} { set best $middle }
    }
    lappend chosen $best
  }
  foreach strap_middle [lsort -real -unique $chosen] {
    for {set along [expr {$along_low + $shift + $supply_pitch / 2.0}]} {$along < $along_high} {set along [expr {$along + $supply_pitch}]} {
      set at [format %.3f [expr {$strap_middle / double($dbu)}]]
      set on [format %.3f $along]
      lappend points [expr {$vertical ? "\[\"$supply_layer\", $at, $on\]" : "\[\"$supply_layer\", $on, $at\]"}]
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "power sources: $net [llength $points] points on [llength [lsort -unique $chosen]] of [llength $across] straps"
  set shift [expr {$supply_pitch / 2.0}]
}
close $output
