lassign [split $::env(VIEW_CHECK) -] part corner
set design $::env(DESIGN)
set views $::env(BUILD)/views
set failures 0

proc result {name passed text} {
  puts "views_check $name: [expr {$passed ? "PASS" : "FAIL"}], $text"
  if {!$passed} { incr ::failures }
}

proc count_by {names} {
  set counts {}
  foreach name $names { dict incr counts $name }
  return [lmap {name count} [lsort -stride 2 $counts] { string cat $name " " $count }]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# units and die of a DEF, {} for a die that is not one rectangle
proc def_die {file} {
  set channel [open $file]
  set units ""
  set die {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
    if {[regexp {^\s*DIEAREA\s} $line]} {
      while {[string first ";" $line] < 0 && [gets $channel more] >= 0} { append line " " $more }
      set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line]
      set xs [lsort -integer -unique [lmap {match x y} $points { set x }]]
      set ys [lsort -integer -unique [lmap {match x y} $points { set y }]]
      if {[llength $points] / 3 in {2 4} && [llength $xs] == 2 && [llength $ys] == 2} {
        set die [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
      }
      break
    }
  }
  close $channel
  if {$units eq "" || ![llength $die]} { return {} }
  return [list $units {*}$die]
}

# an output driven by a tie cell, through port buffers and inverters
proc constant_output {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

switch $part {
  lef {
    read_lef $::env(TECH_LEF)
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      result lef 0 "no macro $design in $views/$design.lef"
      exit 1
    }

    # port bits of the netlist
    set ports {}
    foreach line [split [read_text $views/$design.v] \n] {
      if {![regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> msb lsb name]} continue
      if {$msb eq ""} {
        lappend ports $name
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }

    # pins against the netlist
    set pin_layers {}
    set bare {}
    set extra {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
      } elseif {$name ni $ports} {
        lappend extra $name
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
        }
      }
      if {![llength $layers]} { lappend bare $name }
      lappend pin_layers {*}[lsort -unique $layers]
    }
    set missing [lmap name $ports {
      if {[$master findMTerm $name] ne "NULL"} continue
      set name
    }]
    result lef/pins [expr {[llength $ports] && ![llength $missing] && ![llength $extra] && ![llength $bare]}] \
      "[llength [$master getMTerms]] pins for [llength $ports] ports of the netlist, by layer [count_by $pin_layers];\
 missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4],\
 without shapes [llength $bare] [lrange $bare 0 4]"
    result lef/supplies [expr {[llength $supplies] >= 2}] "supply pins [lsort $supplies]"

    # obstructions and outline
    set obstruction_layers [lmap box [$master getObstructions] {
      if {[$box getTechLayer] eq "NULL"} continue
      [$box getTechLayer] getName
    }]
    result lef/obstructions [expr {[llength $obstruction_layers] > 0}] \
      "[llength $obstruction_layers] shapes, by layer [count_by $obstruction_layers]"
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    result lef/size [expr {[$master getWidth] > 0 && [$master getHeight] > 0}] \
      "[expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um, class [$master getType]"

    # SIZE and ORIGIN against the final DEF's die, to the database unit.
    # VIEW_CHECK_FAULT names a copy of the DEF to write with the die moved
    # to where the floorplan once left it, and the check must fail on it.
    set def $::env(BUILD)/6_final.def
    if {[info exists ::env(VIEW_CHECK_FAULT)]} {
      set copy $::env(VIEW_CHECK_FAULT)
      lassign [def_die $def] def_units
      set dx [expr {round(0.052 * $def_units)}]
      set dy [expr {round(0.160 * $def_units)}]
      file mkdir [file dirname $copy]
      set in [open $def]
      set out [open $copy w]
      while {[gets $in line] >= 0} {
        if {[regexp {^\s*DIEAREA\s} $line]} {
          set moved [lmap {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
            string cat "( " [expr {$x + $dx}] " " [expr {$y + $dy}] " )"
          }]
          puts $out "DIEAREA [join $moved { }] ;"
          break
        }
        puts $out $line
      }
      fcopy $in $out
      close $in
      close $out
      puts "views_check: fault planted, the die of $copy moved by (0.052, 0.160) um from that of $def"
      set def $copy
    }
    set found [def_die $def]
    if {![llength $found]} {
      result lef/outline 0 "no units or no rectangular DIEAREA in $def"
    } else {
      lassign $found def_units die_x0 die_y0 die_x1 die_y1
      lassign [$master getOrigin] origin_x origin_y
      set lef [lmap value [list [$master getWidth] [$master getHeight] $origin_x $origin_y] {
        expr {$value * double($def_units) / $units}
      }]
      set def_figures [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {-$die_x0}] [expr {-$die_y0}]]
      set differ {}
      foreach name {"SIZE width" "SIZE height" "ORIGIN x" "ORIGIN y"} a $lef b $def_figures {
        if {abs($a - $b) >= 0.5} {
          lappend differ [format "%s %s um against %s um" $name [expr {$a / double($def_units)}] [expr {$b / double($def_units)}]]
        }
      }
      # obstructions over the whole outline
      set obstructions [lmap box [$master getObstructions] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
      if {[llength $obstructions]} {
        set span [list [tcl::mathfunc::min {*}[lmap box $obstructions { lindex $box 0 }]] \
                       [tcl::mathfunc::min {*}[lmap box $obstructions { lindex $box 1 }]] \
                       [tcl::mathfunc::max {*}[lmap box $obstructions { lindex $box 2 }]] \
                       [tcl::mathfunc::max {*}[lmap box $obstructions { lindex $box 3 }]]]
        set outline [list [expr {-$origin_x}] [expr {-$origin_y}] [expr {[$master getWidth] - $origin_x}] [expr {[$master getHeight] - $origin_y}]]
        if {$span ne $outline} {
          lappend differ "obstructions span ([join [lmap v $span { expr {$v / double($units)} }] {, }]) um, not the outline\
 ([join [lmap v $outline { expr {$v / double($units)} }] {, }]) um"
        }
      }
      result lef/outline [expr {![llength $differ]}] [format "SIZE %s x %s um, ORIGIN (%s, %s) um; die of %s from (%s, %s) to (%s, %s) um%s" \
        [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
        [expr {$origin_x / double($units)}] [expr {$origin_y / double($units)}] [file tail $def] \
        [expr {$die_x0 / double($def_units)}] [expr {$die_y0 / double($def_units)}] \
        [expr {$die_x1 / double($def_units)}] [expr {$die_y1 / double($def_units)}] \
        [expr {[llength $differ] ? "; differ: [join $differ {; }]" : ""}]]
    }
    if {[info exists ::env(VIEW_CHECK_FAULT)]} {
      if {[llength $found] && [lsearch -glob $differ "ORIGIN*"] >= 0} { exit 1 }
      puts "views_check: the planted fault of the moved die was not caught"
      exit [expr {$failures ? 2 : 0}]
    }
  }

  spef {
    # the netlist alone, so that a net that the file lacks has no parasitics
    foreach lib $::env([dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]) {
      read_liberty $lib
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $views/$design.v
    link_design $design

    # A driver without a net, or whose net has no load, has no wire and so
    # no parasitics either. That includes the unread input ports.
    set spef $views/${design}_$corner.spef
    with_output_to_variable said { read_spef $spef }
    set complaints [lsearch -all -inline -regexp [split $said \n] {(?i)warning|error|not found}]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set dangling 0
    set unannotated {}
    foreach line [lrange [split $annotation \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        lappend unannotated $name
        continue
      }
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr dangling
      } else {
        lappend unannotated $name
      }
    }
    result spef/$corner [expr {![llength $complaints] && ![llength $unannotated]}] \
      "[llength $complaints] complaints [lrange $complaints 0 2]; loaded nets without parasitics\
 [llength $unannotated] [lrange $unannotated 0 4]; $dangling drivers without a load"
  }

  netlist {
    # The fast corner's libraries alone, so that constraints bound to the
    # slow corner's show.
    foreach lib $::env(LIBS_FAST) {
      read_liberty $lib
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $views/$design.v
    link_design $design
    set block [ord::get_db_block]

    # Each mode's constraints stand alone and match the netlist.
    set mode_clocks {}
    # Each grade's constraints of a mode are read as a mode of their own.
    foreach mode $::env(VIEW_SDC_NAMES) {
      set sdc $views/${design}_$mode.sdc
      set sources [regexp -all -line -inline {^\s*source\s.*$} [read_text $sdc]]
      if {[catch { with_output_to_variable said { read_sdc -mode $mode $sdc } } message]} {
        set said "error: $message"
      }
      set complaints [lsearch -all -inline -regexp [split $said \n] {(?i)warning|error|not found|does nothing}]
      set_mode $mode
      set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
      dict set mode_clocks $mode $clocks
      result sdc/$mode [expr {![llength $sources] && ![llength $complaints] && [llength $clocks]}] \
        "clocks $clocks; [llength $sources] sourced files; [llength $complaints] complaints [lrange $complaints 0 2]"
    }

    # Ports that the func mode cannot time: held inputs, unused inputs and
    # outputs driven by tie cells.
    set held [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read_text $views/${design}_func.sdc]]
    set held [lmap {match name} $held { set name }]
    set untimed_ports {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set net [$bterm getNet]
      if {$name in $held} {
        lappend untimed_ports $name
      } elseif {[$bterm getIoType] eq "INPUT" && ![llength [$net getITerms]]} {
        lappend untimed_ports $name
      } elseif {[$bterm getIoType] eq "OUTPUT" && [constant_output $net]} {
        lappend untimed_ports $name
      }
    }

    # Each timing model has a clock pin for every clock of the func mode and
    # an arc at every other port that the func mode times.
    set clock_to_output {}
    foreach corner $::env(VIEW_CORNERS) {
      set library ${design}_$corner
      read_liberty $views/$library.lib
      set cell [get_lib_cells -quiet $library/$design]
      if {![llength $cell]} {
        result liberty/$corner 0 "no cell $design in library $library"
        continue
      }

      set model_clocks [dict get $mode_clocks func]
      set clocks {}
      foreach name $model_clocks {
        set pin [get_lib_pins -quiet $library/$design/$name]
        if {[llength $pin] && [get_property $pin is_clock]} { lappend clocks $name }
      }
      result liberty/$corner/clocks [expr {[llength $clocks] == [llength $model_clocks]}] \
        "clock pins $clocks of $model_clocks"

      set timed {}
      set roles {}
      foreach set [$cell timing_arc_sets] {
        dict set timed [[$set from] name] 1
        dict set timed [[$set to] name] 1
        lappend roles [$set role]
      }
      set missing {}
      set expected 0
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $model_clocks || $name in $untimed_ports} continue
        incr expected
        regexp {^([^\[]+)} $name -> bus
        if {![dict exists $timed $name] && ![dict exists $timed $bus]} { lappend missing $name }
      }
      result liberty/$corner/arcs [expr {$expected && ![llength $missing]}] \
        "[llength [$cell timing_arc_sets]] arc sets, [count_by $roles]; $expected ports to time,\
 [llength $missing] without an arc [lrange $missing 0 7]; [llength $untimed_ports] held, unused or constant"

      # median clock-to-output, at the smallest slew and load of each table
      set pattern {timing_type : rising_edge;[^{}]*?cell_rise\(\w+\) \{\s+values\("([0-9.]+),}
      set delays [lsort -real [lmap {match value} [regexp -all -inline $pattern [read_text $views/$library.lib]] { set value }]]
      dict set clock_to_output $corner [lindex $delays [expr {[llength $delays] / 2}]]
    }

    # A corner that took another's delays would show the same clock-to-output.
    if {[dict exists $clock_to_output slow] && [dict exists $clock_to_output fast]} {
      set slow [dict get $clock_to_output slow]
      set fast [dict get $clock_to_output fast]
      result liberty/corners [expr {$fast ne "" && $slow ne "" && $fast < 0.8 * $slow}] \
        "median clock-to-output $slow ps slow, $fast ps fast"
    }
  }

  default {
    error "VIEW_CHECK is lef, spef-CORNER or netlist, not $::env(VIEW_CHECK)"
  }
}

exit [expr {$failures > 0}]
