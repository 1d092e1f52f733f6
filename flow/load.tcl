source [file join [file dirname [info script]] settings.tcl]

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
  # a constraint that matches nothing stops the flow
  with_output_to_variable said { read_sdc $::env(FLOW_SDC) }
  puts -nonewline $said
  foreach line [split $said \n] {
    if {[regexp {not found|does nothing} $line]} {
      error "constraints: $line"
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc save_stage {name} {
  write_db $::build/$name.odb
}
