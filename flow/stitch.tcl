source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] registers.tcl]
source [file join [file dirname [info script]] pins.tcl]
load_design $build/3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first placement, for the places of the flip-flops
global_placement -density $place_density

# scan flip-flops by clock tree
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}

# one chain for each domain, then each further port to the domain whose
# chains are longest
set chains {}
dict for {root flops} $domains {
  dict set chains $root 1
}
for {set spare [expr {$chain_count - [dict size $chains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {root count} $chains {
    set length [expr {[llength [dict get $domains $root]] / double($count)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr chains $longest
}
dict for {root count} $chains {
  set length [expr {int(ceil([llength [dict get $domains $root]] / double($count)))}]
  if {$length > $max_chain_length} {
    error "stitch: $root needs chains of $length flops with $chain_count scan ports, over $max_chain_length"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Each domain is cut into slices of equal count from west to east, and each
# slice is walked up and down in columns of column_width.
set column_width 5.0
set ordered {}
dict for {root flops} $domains {
  set count [dict get $chains $root]
  set by_x [lsort -real -index 1 [lmap flop $flops { list $flop {*}[center $flop] }]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set members [lrange $by_x [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
    set keyed {}
    foreach member $members {
      lassign $member flop x y
      set column [expr {int(floor($x / $column_width))}]
      lappend keyed [list $flop $column [expr {$column % 2 ? -$y : $y}]]
    }
    set chain [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }]
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [first_stage [lindex $chain $last] $root]} {incr last -1} {}
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    set x_sum 0.0
    foreach flop $chain { set x_sum [expr {$x_sum + [lindex [center $flop] 0]}] }
    lappend ordered [list [expr {$x_sum / [llength $chain]}] $root $chain]
  }
}

# a net that no pin reads any more goes, with its driver and what fed only that
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $readers]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dead $input }
}

set window_low 1e9
set window_high -1e9
foreach pin [get_ports rdc_s_data*] {
  set box [[$block findBTerm [get_full_name $pin]] getBBox]
  set window_low [expr {min($window_low, [$box xMin] / double($dbu))}]
  set window_high [expr {max($window_high, [$box xMax] / double($dbu))}]
}
set window_middle [expr {($window_low + $window_high) / 2.0}]

set report [open $reports/chains.txt w]
set west_ports {}
set east_ports {}
set index 0
foreach entry [lsort -real -index 0 $ordered] {
  lassign $entry mean_x root chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set previous [$scan_in getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # the scan output leaves the tie cell that held it low
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead $old

  if {$mean_x < $window_middle} {
    lappend west_ports [get_ports "scan_in\[$index\]"] [get_ports "scan_out\[$index\]"]
  } else {
    lappend east_ports [get_ports "scan_in\[$index\]"] [get_ports "scan_out\[$index\]"]
  }
  puts $report [format "chain %2d  %-28s %4d flops  %s .. %s" $index $root [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "stitch: $index chains, lengths [lmap entry $ordered { llength [lindex $entry 2] }]"

# scan ports beside their chains
place_interface_pins $window_low $window_high $west_ports $east_ports

save_stage 4_stitch
