set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tie_cells {} {
  return [get_cells -filter {ref_name =~ TIEHI* || ref_name =~ TIELO*}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "ties: [$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "ties: net [$net getName] has no driver"
}

# Tied macro pins by macro, pin edge and tie master, each with its position
# along the edge. Pins of standard cells keep the ties that the repair gave
# them, about twenty.
set before [llength [tie_cells]]
set runs {}
foreach cell [tie_cells] {
  set tie [$block findInst [get_full_name $cell]]
  foreach iterm [[[output_of $tie] getNet] getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] found x y
    set gaps [list W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
      S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    set along [expr {$side in {W E} ? $y : $x}]
    dict lappend runs [list [$macro getName] $side [[$tie getMaster] getName]] [list $along $iterm]
  }
}

# Each run is cut into the fewest even groups of neighbouring pins that keep
# to both bounds. A group's tie will sit beside its middle, outside the halo,
# so its farthest pin lies about half the group's span and the halo away.
set halo [expr {round($macro_halo * $dbu)}]
set reach [expr {round($tie_max_distance * $dbu)}]
set groups {}
dict for {key pins} $runs {
  set pins [lsort -integer -index 0 $pins]
  set count [llength $pins]
  set parts [expr {($count + $tie_max_fanout - 1) / $tie_max_fanout}]
  while 1 {
    set size [expr {($count + $parts - 1) / $parts}]
    set cut {}
    for {set first 0} {$first < $count} {incr first $size} {
      lappend cut [lrange $pins $first [expr {$first + $size - 1}]]
    }
    set fits 1
    foreach group $cut {
      if {([lindex $group end 0] - [lindex $group 0 0]) / 2 + $halo > $reach} { set fits 0 }
    }
    if {$fits} break
    if {$parts == $count} {
      error "ties: pins of [lindex $key 0] lie too far apart for $tie_max_distance um"
    }
    incr parts
  }
  foreach group $cut { lappend groups $key $group }
}

# Each group keeps the first of its ties that no other group has kept, and
# its other pins move onto that tie's net. The net is set dont-touch, since
# every later repair_design would give each pin a tie of its own again.
set kept {}
set emptied {}
set made 0
foreach {key group} $groups {
  set tie ""
  foreach pin $group {
    set candidate [driver_of [[lindex $pin 1] getNet]]
    if {![dict exists $kept [$candidate getName]]} {
      set tie $candidate
      break
    }
  }
  if {$tie eq ""} {
    set name tie_shared_[incr made]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $key 2]] $name]
    [output_of $tie] connect [odb::dbNet_create $block $name]
  }
  set net [[output_of $tie] getNet]
  foreach pin $group {
    set iterm [lindex $pin 1]
    set old [$iterm getNet]
    if {$old eq $net} continue
    dict set emptied [[driver_of $old] getName] [driver_of $old]
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch 1
  dict set kept [$tie getName] [list $tie $key $group]
}

# ties left without a load go, with their nets
set removed 0
dict for {name tie} $emptied {
  if {[dict exists $kept $name]} continue
  set net [[output_of $tie] getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr removed
}

# each kept tie beside the middle of its group, on the row grid
set rows [$block getRows]
dict for {name entry} $kept {
  lassign $entry tie key group
  set box [[$block findInst [lindex $key 0]] getBBox]
  set width [[$tie getMaster] getWidth]
  set height [[$tie getMaster] getHeight]
  set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
  switch [lindex $key 1] {
    W { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$middle - $height / 2}] }
    E { set x [expr {[$box xMax] + $halo}]; set y [expr {$middle - $height / 2}] }
    S { set x [expr {$middle - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
    N { set x [expr {$middle - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
  }
  set best ""
  foreach row $rows {
    set span [$row getBBox]
    if {$y < [$span yMin] || $y >= [$span yMax]} continue
    set miss [expr {max([$span xMin] - $x, $x - [$span xMax] + $width, 0)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $row
      set best_miss $miss
    }
  }
  set span [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {min(max($x, [$span xMin]), [$span xMax] - $width)}]
  set x [expr {[$span xMin] + ($x - [$span xMin]) / $site * $site}]
  $tie setOrient [$best getOrient]
  $tie setLocation $x [$span yMin]
  $tie setPlacementStatus PLACED
}
detailed_placement

# largest group and farthest pin of a kept tie, which must keep to the bounds
set largest 0
set longest 0
dict for {name entry} $kept {
  lassign $entry tie key group
  lassign [[output_of $tie] getAvgXY] found tie_x tie_y
  set largest [expr {max($largest, [llength $group])}]
  foreach pin $group {
    lassign [[lindex $pin 1] getAvgXY] found x y
    set longest [expr {max($longest, abs($x - $tie_x) + abs($y - $tie_y))}]
  }
}
puts [format "ties: %d tie cells before, %d after (%d removed, %d added), largest group %d pins, longest distance %.1f um" \
  $before [llength [tie_cells]] $removed $made $largest [expr {double($longest) / $dbu}]]
if {$largest > $tie_max_fanout || $longest > $reach} {
  error "ties: a shared tie cell exceeds $tie_max_fanout pins or $tie_max_distance um"
}
