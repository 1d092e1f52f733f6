# usage: make check-layout [CHECK_DEF=FILE]
# With CHECK_FAULT set, a copy of the layout is stretched east by 30% and every
# second RVT cell becomes SLVT, and the run exits 1 only if all three
# targets miss.
source flow/settings.tcl

set def $::env(CHECK_DEF)
set netlist $::env(BUILD)/synth.v
set max_slvt_share 0.28
set ratio_tolerance 0.01
set start_utilization 0.52
set utilization_tolerance 0.005

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach file [list $def $netlist] {
  if {![file exists $file]} {
    puts "layout_targets: FAIL, no file at $file"
    exit 1
  }
}

set planted {}
if {[info exists ::env(CHECK_FAULT)]} {
  set copy build/checks/layout_fault.def
  set file [open $def]
  set text [read $file]
  close $file
  regexp {DIEAREA \( (\d+) \d+ \) \( (\d+) \d+ \)} $text -> die_west die_east
  set stretch [expr {int(0.3 * ($die_east - $die_west))}]
  set core_east 0
  foreach {-> x count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
    set core_east [expr {max($core_east, $x + $count * $step)}]
  }

  set out [open $copy w]
  set swapped 0
  foreach line [split $text \n] {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $line -> x0 y0 x1 y1]} {
      set line "DIEAREA ( $x0 $y0 ) ( [expr {$x1 + $stretch}] $y1 ) ;"
    } elseif {[regexp {^(ROW \S+ \S+ (\d+) \d+ \S+ DO )(\d+)( BY 1 STEP (\d+) 0 ;)} $line -> head x count tail step]} {
      # rows that reach the east edge of the core grow with the die
      if {$x + $count * $step == $core_east} {
        set line "$head[expr {$count + $stretch / $step}]$tail"
      }
    } elseif {[regexp {^    - \S+ \S+_ASAP7_75t_R } $line] && [incr swapped] % 2} {
      regsub {_ASAP7_75t_R } $line {_ASAP7_75t_SL } line
    }
    puts $out $line
  }
  close $out
  set def $copy
  set planted {outline utilization SLVT}
  puts "layout_targets: fault planted, die and core stretched east by 30%, half the RVT cells made SLVT"
}

read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "layout_targets: $text"
}

# outline
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$width / $height}]
if {abs($ratio / $aspect_ratio - 1.0) > $ratio_tolerance || $width < $height} {
  miss [format "outline %.2f x %.2f um is %.3f:1, not %.1f:1 east-west within %.0f%%" \
    $width $height $ratio $aspect_ratio [expr {100 * $ratio_tolerance}]]
}

# The starting utilization is the synthesized netlist's area over the core
# of the final layout, as the floorplan sized it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set synthesized 0.0
set unknown {}
set text [read [set file [open $netlist]]]
close $file
foreach {-> master} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+(?:\\\S+|\w+)\s+\(} $text] {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    dict incr unknown $master
  } else {
    set synthesized [expr {$synthesized + [area_of $found]}]
  }
}
if {[dict size $unknown]} {
  miss "the synthesized netlist uses masters without LEF: [dict keys $unknown]"
}
set start [expr {$synthesized / $core_area}]
if {abs($start - $start_utilization) > $utilization_tolerance} {
  miss [format "utilization %.1f%% at the start (%.0f um2 synthesized in %.0f um2 of core), not %.0f%% within %.1f points" \
    [expr {100 * $start}] $synthesized $core_area [expr {100 * $start_utilization}] [expr {100 * $utilization_tolerance}]]
}

# cells by threshold voltage, without taps, fillers and decaps
set flavors {}
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set placed [expr {$placed + [area_of $master]}]
  if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set share [expr {double($slvt) / $cells}]
if {$share > $max_slvt_share} {
  miss [format "SLVT on %d of %d cells (%.1f%%), over %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]
}

set figures [format "outline %.3f:1 (%.2f x %.2f um), utilization %.1f%% at the start and %.1f%% placed, SLVT %.1f%% of %d cells" \
  $ratio $width $height [expr {100 * $start}] [expr {100 * $placed / $core_area}] [expr {100 * $share}] $cells]
if {![llength $failures]} {
  puts "layout_targets: PASS, $def: $figures"
  exit 0
}
puts "layout_targets: FAIL, [llength $failures] misses, $def: $figures"
foreach fault $planted {
  if {![llength [lsearch -all -glob $failures "$fault *"]]} {
    puts "layout_targets: the planted $fault fault was not caught"
    exit 2
  }
}
exit 1
