source flow/settings.tcl
source flow/registers.tcl
source scripts/scan_chains.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(BUILD)/5_place.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# The test mode plants three faults in the loaded design and passes only if
# each is caught: an rx pin moved to the east edge, a record macro turned to
# face away from its logic, and a chain cut short.
set planted {}
if {[info exists ::env(CHECK_FLOORPLAN_FAULT)]} {
  set box [[lindex [[$block findBTerm rx_seg_tvalid] getBPins] 0] getBBox]
  place_pin -pin_name rx_seg_tvalid -layer M4 -force_to_die_boundary \
    -location [list [um [[$block getDieArea] xMax]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend planted "pin rx_seg_tvalid"

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $record_master} {
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
      $inst setLocation {*}$location
      $inst setPlacementStatus FIRM
      lappend planted "macro [$inst getName]"
      break
    }
  }

  set first [lindex [scan_inputs [[$block findBTerm "scan_in\[0\]"] getNet]] 0]
  set second [lindex [scan_inputs [[$first findITerm QN] getNet]] 0]
  [$second findITerm SI] disconnect
  lappend planted "chain 0"
}

# outline: the die is 1.6:1 within 1%, long side east-west
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio / $aspect_ratio - 1.0) > 0.01} {
  fail [format "outline: %.1f x %.1f um is %.3f:1, not %.2f:1 within 1%%" $die_width $die_height $ratio $aspect_ratio]
}

# utilization: the synthesized netlist fills 52% of the core within half a
# point, and the placed design stays under 75%
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set synthesized [[odb::dbDoubleProperty_find $block synthesized_area] getValue]
set start [expr {$synthesized / $core_area}]
set start_utilization 0.52
if {abs($start - $start_utilization) > 0.005} {
  fail [format "utilization: the synthesized netlist fills %.1f%% of the core, not %.1f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]
if {$placed > 0.75} {
  fail [format "utilization: the placed design fills %.1f%% of the core, over 75%%" [expr {100 * $placed}]]
}

# macros: fixed, clear of the edge bands, with their halo and pin-side channel
# free of other macros, and pins facing the cells they connect to
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set band_low [expr {[um [$core yMin]] + $edge_band}]
set band_high [expr {[um [$core yMax]] - $edge_band}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set x_low [um [$box xMin]]
  set x_high [um [$box xMax]]
  set y_low [um [$box yMin]]
  set y_high [um [$box yMax]]
  if {![$macro isFixed]} {
    fail "macro $name is not fixed"
  }
  if {$y_low < $band_low - 0.001 || $y_high > $band_high + 0.001} {
    fail "macro $name reaches into an edge band"
  }
  set orient [$macro getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "macro $name is turned to $orient, which puts its pins off the east and west edges"
    continue
  }
  set pins_east [expr {$orient in {MY R180}}]

  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of $iterm]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set sum [expr {$sum + [um [[$driver getBBox] xMin]]}]
    incr count
  }
  # logic that sits among the macros of the same row counts as faced
  set row_low $x_low
  set row_high $x_high
  foreach other $macros {
    set them [$other getBBox]
    if {[[$other getMaster] getName] ne [[$macro getMaster] getName]} continue
    if {[um [$them yMin]] >= $y_high || [um [$them yMax]] <= $y_low} continue
    set row_low [expr {min($row_low, [um [$them xMin]])}]
    set row_high [expr {max($row_high, [um [$them xMax]])}]
  }
  if {$count} {
    set logic [expr {$sum / $count}]
    set middle [expr {($x_low + $x_high) / 2.0}]
    set among [expr {$row_high > $x_high && $logic > $row_low && $logic < $row_high}]
    if {!$among && $pins_east != ($logic > $middle)} {
      fail [format "macro %s faces %s, but the logic that drives it lies %s of it (mean x %.1f um)" $name \
        [expr {$pins_east ? "east" : "west"}] [expr {$logic > $middle ? "east" : "west"}] $logic]
    }
  }

  set front_low [expr {$pins_east ? $x_high : $x_low - $lane_channel / 2.0}]
  set front_high [expr {$pins_east ? $x_high + $lane_channel / 2.0 : $x_low}]
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[um [$them yMin]] >= $y_high || [um [$them yMax]] <= $y_low} continue
    if {[um [$them xMin]] < $front_high && [um [$them xMax]] > $front_low} {
      fail "macro $name has [$other getName] within [expr {$lane_channel / 2.0}] um of its pins"
    }
    if {[um [$them xMin]] < $x_high + $macro_halo - 0.001 && [um [$them xMax]] > $x_low - $macro_halo + 0.001} {
      fail "macro $name has [$other getName] inside its halo"
    }
  }
}

# keep-outs: no cell inside a macro's halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set them [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$box xMax] > [$them xMin] - $halo && [$box xMin] < [$them xMax] + $halo &&
        [$box yMax] > [$them yMin] - $halo && [$box yMin] < [$them yMax] + $halo} {
      fail "keep-out: [$inst getName] lies inside the halo of [$macro getName]"
      break
    }
  }
}

# pass-through registers stay in their bands
foreach {name low high} [list south_band [um [$core yMin]] $band_low north_band $band_high [um [$core yMax]]] {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    fail "band $name is missing"
    continue
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      if {[um [$box yMin]] < $low - 0.001 || [um [$box yMax]] > $high + 0.001} {
        fail "band: [$inst getName] lies outside $name"
      }
    }
  }
}

# pins: side and layers by interface, at least three tracks apart, edges
# within their capacity, pass-through bits at the same x in a window
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set rules {
  rx_*       west  {M4 M6}
  pw_*       east  {M4 M6}
  fl_*       east  {M4 M6}
  cr_*       east  {M4 M6}
  rdc_s_*    south {M5 M7}
  rdc_n_*    north {M5 M7}
  *          north {M5 M7}
}
set on_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern side layers} $rules {
    if {[string match $pattern $name]} break
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set found [side_of $bterm]
  if {$found ne $side || $layer ni $layers} {
    fail "pin $name is on the $found edge on $layer, not $side on [join $layers { or }]"
  }
  set position [expr {$found in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend on_edge "$found $layer" $position
}
dict for {key positions} $on_edge {
  lassign $key side layer
  set routing [$tech findLayer $layer]
  set pitch [expr {$side in {west east} ? [$routing getPitchY] : [$routing getPitchX]}]
  set length [expr {$side in {west east} ? [$core dy] : [$core dx]}]
  set capacity [expr {int($length / ($pin_spacing_tracks * $pitch))}]
  if {[llength $positions] > $capacity} {
    fail "pins: [llength $positions] on the $side edge on $layer, over the $capacity that fit at one per $pin_spacing_tracks tracks"
  }
  set sorted [lsort -integer $positions]
  foreach a [lrange $sorted 0 end-1] b [lrange $sorted 1 end] {
    if {$b - $a < $pin_spacing_tracks * $pitch} {
      fail "pins: two on the $side edge on $layer are [um [expr {$b - $a}]] um apart, under $pin_spacing_tracks tracks"
      break
    }
  }
  puts [format "pins: %-5s %-2s %4d of %4d" $side $layer [llength $positions] $capacity]
}
set window_low 1e9
set window_high -1e9
foreach bterm [$block getBTerms] {
  if {![regexp {^rdc_s_data\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set south [[lindex [$bterm getBPins] 0] getBBox]
  set north [[lindex [[$block findBTerm "rdc_n_data\[$bit\]"] getBPins] 0] getBBox]
  if {[$south xMin] != [$north xMin]} {
    fail "pins: rdc_s_data\[$bit\] and rdc_n_data\[$bit\] are not at the same x"
  }
  set window_low [expr {min($window_low, [um [$south xMin]])}]
  set window_high [expr {max($window_high, [um [$south xMax]])}]
}
if {$window_high - $window_low > 1.1 * $passthrough_window} {
  fail [format "pins: the pass-through spans %.1f um, over %.0f um" [expr {$window_high - $window_low}] $passthrough_window]
}
foreach bterm [$block getBTerms] {
  if {[string match rdc_* [$bterm getName]] || [side_of $bterm] ne "north"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[um [$box xMax]] > $window_low && [um [$box xMin]] < $window_high} {
    fail "pins: [$bterm getName] lies in the pass-through window"
  }
}

# scan chains
check_chains

# threshold voltages: SLVT on at most 28% of the cells
set flavors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} { dict incr flavors $flavor }
}
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set share [expr {double($slvt) / [tcl::mathop::+ {*}[dict values $flavors]]}]
puts [format "cells: %s, SLVT %.1f%%" $flavors [expr {100 * $share}]]
if {$share > 0.28} {
  fail [format "cells: SLVT on %.1f%% of the cells, over 28%%" [expr {100 * $share}]]
}

# routing layers: signals no higher than M7
set top [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
  fail "routing: signals may reach $top, above M7"
}

if {[llength $planted]} {
  set missed {}
  foreach fault $planted {
    set caught 0
    foreach failure $failures {
      if {[string first "$fault " $failure] >= 0} { set caught 1 }
    }
    if {!$caught} { lappend missed $fault }
  }
  if {[llength $missed]} {
    puts "check_floorplan test: FAIL, not caught: [join $missed {, }]"
    exit 1
  }
  puts "check_floorplan test: PASS, all [llength $planted] planted faults caught"
  exit 0
}
if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] findings"
  exit 1
}
puts [format "check_floorplan: PASS (outline %.3f:1, utilization %.1f%% synthesized, %.1f%% placed)" $ratio [expr {100 * $start}] [expr {100 * $placed}]]
