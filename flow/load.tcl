source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_after_place.tcl]

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# starts the stage from the database of the one before, or from the netlist
proc load_design {from} {
  if {[file extension $from] eq ".odb"} {
    read_db $from
  } else {
    read_verilog $from
    link_design $::env(DESIGN)
  }
  read_constraints $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# a constraint that matches nothing stops the flow
proc read_constraints {file args} {
  with_output_to_variable said { read_sdc {*}$args $file }
  puts -nonewline $said
  foreach line [split $said \n] {
    if {[regexp {not found|does nothing} $line]} {
      error "constraints: $line"
    }
  }
}

# Stages behind the clock tree time every mode at the slow and the fast
# corner. The macros have one view, which both corners share.
proc load_scenes {from} {
  foreach lib $::env(LIBS_FAST) {
    if {$lib ni $::env(LIBS_SLOW)} { read_liberty $lib }
  }
  read_db $from
  set ::clock_tree_built 1
  foreach mode $::modes {
    read_constraints [file join [file dirname $::env(FLOW_SDC)] $mode.sdc] -mode $mode
  }
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIBS_SLOW)
    define_scene ${mode}_fast -mode $mode -liberty $::env(LIBS_FAST)
  }
  set_mode [lindex $::modes 0]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(DONT_USE)
}

# worst slack of each path group in every scene, then the worst paths
proc report_scenes {file} {
  set report [open $file w]
  foreach scene [lsort [lmap scene [sta::scenes] { $scene name }]] {
    with_output_to_variable slacks { report_checks -scenes $scene -path_delay min_max -format slack_only -digits 1 }
    puts $report "$scene\n$slacks"
  }
  close $report
  report_tns -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# The wires are extracted by the open extractor from the layout's DEF, with
# the rules file and cut resistances of sign-off's extraction, since the
# router's own extraction reads about 14% more capacitance per net.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_wires {name} {
  write_def $::build/$name.def
  set ::env(EXTRACT_DEF) $::build/$name.def
  set ::env(EXTRACT_SPEF) $::build/$name.spef
  exec $::env(OPENROAD) -no_splash -threads 4 -exit $::extract_script >& $::build/logs/extract_$name.log
  read_spef $::build/$name.spef
}

# The macro inputs take a hold margin of their own: their clock pins get the
# constraints' hold uncertainty less the difference between the stage's
# margin and macro_hold_margin, in every mode, for the rest of the stage.
proc set_macro_hold_margin {margin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  }
  if {![llength $pins]} { error "set_macro_hold_margin: no macro clock pin" }
  set uncertainty [expr {$::hold_uncertainty - ($margin - $::macro_hold_margin)}]
  foreach mode $::modes {
    set_mode $mode
    set_clock_uncertainty -hold $uncertainty $pins
  }
  set_mode [lindex $::modes 0]
  puts [format "repair: macro inputs at a hold margin of %.1f ps (%d clock pins at %.1f ps of uncertainty)" \
    $::macro_hold_margin [llength $pins] $uncertainty]
}

# Hold repair with the delay cells let in for it alone. HOLD_REPAIR_OPTIONS
# keeps the repair from padding ends that already meet the margin.
proc repair_hold {margin} {
  set_macro_hold_margin $margin
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_OPTIONS)
  set_dont_use $::hold_cells
}

proc save_stage {name} {
  write_db $::build/$name.odb
}
