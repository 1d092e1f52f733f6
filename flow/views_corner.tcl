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

# The kit has one set of extraction rules, so both corners get the same RC.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef

# timing model of the func mode
set ::clock_tree_built 1
with_output_to_variable said { read_sdc $::env(VIEW_SDC) }
puts -nonewline $said
foreach line [split $said \n] {
  if {[regexp {not found|does nothing} $line]} {
    error "constraints: $line"
  }
}

# The constraints' loads come after the parasitics, so these are read again.
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
