set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set build $::env(BUILD)
set views $build/views

# one corner's libraries alone, so that no arc takes another corner's delays
foreach lib $::env([dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $build/6_final.odb

# timing model of the func mode
set ::clock_tree_built 1
with_output_to_variable said { read_sdc $::env(VIEW_SDC) }
puts -nonewline $said
foreach line [split $said \n] {
  if {[regexp {not found|does nothing} $line]} {
    error "constraints: $line"
  }
}

# parasitics of the final layout
read_spef $views/${design}_$corner.spef
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# The ports that the constraints bound with -ignore_clock_latency would get
# arcs that count the tree's latency, which the bound leaves out, and the
# model keeps no path delay. Their pin groups are taken from a second model
# on ideal clocks, so that a top carrying the same bounds on the pins sees
# the block's own paths.
set latency_free [lmap port [get_ports $::env(VIEW_LATENCY_FREE_PORTS)] { get_full_name $port }]

# An ideal clock reaches the registers with no slew, which moves their setup,
# recovery and clock-to-output times by up to 15 ps at the slow corner. Each
# ideal clock therefore gets the slews that the tree gives at the clock pins
# of the registers that the ports reach, rise and fall, early and late apart:
# a check at a port's input takes the capturing clock's early slew, and a
# clock-to-output the launching clock's late one. Taken as one slew (the late
# one of either edge, over every register here), it gave rst_pcie_n 2 ps more
# recovery slack than the flat block; with the early rising slew at its own
# register the slack on ideal clocks equals the flat block's. The reset ports
# and test_two_pulses reach two registers each, so each of them takes its pin
# group from a model of its own, on its own registers' slews. The scan ports
# share one model, on the mean slews of all their registers.
set slew_kinds {min rise slew_min_rise min fall slew_min_fall max rise slew_max_rise max fall slew_max_fall}

proc register_slews {ports} {
  set slews {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set registers [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach pin [get_pins -quiet -of_objects $registers -filter "is_clock"] {
      foreach {min_max rise_fall property} $::slew_kinds {
        set slew [get_property $pin $property]
        if {![regexp {^[0-9.]+$} $slew]} continue
        foreach clock [get_property $pin clocks] {
          dict lappend slews "[get_full_name $clock] $min_max $rise_fall" $slew
        }
      }
    }
  }
  dict map {key list} $slews { expr {[tcl::mathop::+ {*}$list] / [llength $list]} }
}

set own_ports [lmap port [get_ports $::env(VIEW_OWN_MODEL_PORTS)] { get_full_name $port }]
set shared_ports [lmap name $latency_free { if {$name in $own_ports} continue; set name }]
set shared_slews [register_slews [get_ports $shared_ports]]
set own_slews {}
foreach name $own_ports {
  dict set own_slews $name [register_slews [get_ports $name]]
  if {![dict size [dict get $own_slews $name]]} { error "no register clock pin with a slew behind $name" }
}

# one model on ideal clocks for each set of slews; a clock that these
# registers don't use keeps the shared slews
proc write_ideal_model {file label slews} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set said {}
    foreach {min_max rise_fall property} $::slew_kinds {
      set key "$name $min_max $rise_fall"
      if {[dict exists $slews $key]} {
        set transition [dict get $slews $key]
      } elseif {[dict exists $::shared_slews $key]} {
        set transition [dict get $::shared_slews $key]
      } else {
        continue
      }
      set_clock_transition -$min_max -$rise_fall $transition $clock
      lappend said "$min_max $rise_fall [format %.2f $transition]"
    }
    if {[llength $said]} { puts "ideal clock $name for $label: [join $said {, }] ps" }
  }
  write_timing_model -library_name $::env(DESIGN)_$::corner -cell_name $::env(DESIGN) $file
}

unset_propagated_clock [all_clocks]
set sources [dict create shared $model.ideal]
write_ideal_model $model.ideal "the scan ports" $shared_slews
foreach name $own_ports {
  dict set sources $name $model.ideal.[dict size $sources]
  write_ideal_model [dict get $sources $name] $name [dict get $own_slews $name]
}
set_propagated_clock [all_clocks]

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# start and end of the group that opens with head
proc group_range {text head} {
  set start [string first $head $text]
  if {$start < 0} { error "no group $head" }
  set depth 0
  set index [expr {$start + [string length $head] - 1}]
  while {1} {
    set open [string first "\{" $text $index]
    set close [string first "\}" $text $index]
    if {$open >= 0 && $open < $close} {
      incr depth
      set index [expr {$open + 1}]
    } else {
      incr depth -1
      set index [expr {$close + 1}]
      if {$depth == 0} { return [list $start $close] }
    }
  }
}

# Each port's pin group comes from its model on ideal clocks, with the
# templates that it names renamed after that model and defined behind the
# last of the model's own.
set text [read_text $model]
set definitions {}
set number 0
dict for {source file} $sources {
  set ideal [read_text $file]
  set prefix [expr {$number == 0 ? "ideal" : "ideal$number"}]
  incr number
  if {$source eq "shared"} {
    set names $shared_ports
  } else {
    set names [list $source]
  }
  set templates {}
  foreach name $names {
    lassign [group_range $ideal "pin(\"$name\") \{"] start end
    set group [string range $ideal $start $end]
    foreach {match template} [regexp -all -inline {\((template_\d+)\)} $group] {
      dict set templates $template 1
    }
    set group [regsub -all {\((template_\d+)\)} $group "(${prefix}_\\1)"]
    lassign [group_range $text "pin(\"$name\") \{"] start end
    set text [string replace $text $start $end $group]
  }
  foreach template [dict keys $templates] {
    lassign [group_range $ideal "lu_table_template($template) \{"] start end
    append definitions "  lu_table_template(${prefix}_[string range $ideal [expr {$start + 18}] $end]\n"
  }
  file delete $file
}
set last [string last "lu_table_template(" $text]
lassign [group_range $text [string range $text $last [string first "\{" $text $last]]] start end
set text [string cat [string range $text 0 [expr {$end + 1}]] $definitions [string range $text [expr {$end + 2}] end]]
set text [regsub {\n} $text "\n/* pins on ideal clocks, for bounds without clock latency: [join $latency_free { }]; a model of its own for each of [join $own_ports { }] */\n"]

set channel [open $model w]
puts -nonewline $channel $text
close $channel
