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

# An ideal clock reaches the registers with no slew, which moves their setup
# and clock-to-output times by up to 15 ps at the slow corner. Each clock gets
# the mean slew at the clock pins of its registers that these ports reach.
set clock_slews {}
foreach port [get_ports $::env(VIEW_LATENCY_FREE_PORTS)] {
  if {[get_property $port direction] eq "input"} {
    set registers [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set registers [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach pin [get_pins -quiet -of_objects $registers -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {![regexp {^[0-9.]+$} $slew]} continue
    foreach clock [get_property $pin clocks] {
      dict lappend clock_slews [get_full_name $clock] $slew
    }
  }
}
unset_propagated_clock [all_clocks]
dict for {clock slews} $clock_slews {
  set mean [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  puts "ideal clock $clock: transition [format %.2f $mean] ps, mean of [llength $slews] register clock pins"
  set_clock_transition $mean [get_clocks $clock]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $model.ideal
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

set text [read_text $model]
set ideal [read_text $model.ideal]
set templates {}
foreach name $latency_free {
  lassign [group_range $ideal "pin(\"$name\") \{"] start end
  set group [string range $ideal $start $end]
  foreach {match template} [regexp -all -inline {\((template_\d+)\)} $group] {
    dict set templates $template 1
  }
  set group [regsub -all {\((template_\d+)\)} $group {(ideal_\1)}]
  lassign [group_range $text "pin(\"$name\") \{"] start end
  set text [string replace $text $start $end $group]
}

# the ideal model's templates, renamed, behind the last of the model's own
set definitions {}
foreach template [dict keys $templates] {
  lassign [group_range $ideal "lu_table_template($template) \{"] start end
  append definitions "  lu_table_template(ideal_[string range $ideal [expr {$start + 18}] $end]\n"
}
set last [string last "lu_table_template(" $text]
lassign [group_range $text [string range $text $last [string first "\{" $text $last]]] start end
set text [string cat [string range $text 0 [expr {$end + 1}]] $definitions [string range $text [expr {$end + 2}] end]]
set text [regsub {\n} $text "\n/* pins on ideal clocks, for bounds without clock latency: [join $latency_free { }] */\n"]

set channel [open $model w]
puts -nonewline $channel $text
close $channel
file delete $model.ideal
