# usage: CLASSES_ODB=DB CLASSES_SPEF=FILE CLASSES_CORNER=slow|fast
#   CLASSES_OUT=FILE [CLASSES_BOUND=ps] router scripts/setup_classes.tcl
# Setup slack of every endpoint under CLASSES_BOUND (100 ps unless given) in
# the func and capture modes at one corner, with its startpoint and the
# launching and capturing clocks, for scripts/setup_classes.py. One corner a
# session, so that no clock latency mixes the corners. The grade is the
# constraints' (GRADE in the environment).
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(CLASSES_CORNER)
set bound [expr {[info exists ::env(CLASSES_BOUND)] ? $::env(CLASSES_BOUND) : 100}]
foreach lib $::env([dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CLASSES_ODB)
set ::clock_tree_built 1
set sdc_dir [file join [file dirname [info script]] .. constraints]
set out [open $::env(CLASSES_OUT) w]
set found 0
foreach mode {func capture} {
  with_output_to_variable said { read_sdc -mode $mode [file join $sdc_dir $mode.sdc] }
  foreach line [split $said \n] {
    if {[regexp {not found|does nothing} $line]} { error "setup_classes: $mode constraints: $line" }
  }
  define_scene ${mode}_$corner -mode $mode -liberty $::env([dict get {slow LIBS_SLOW fast LIBS_FAST} $corner])
}
read_spef $::env(CLASSES_SPEF)
foreach mode {func capture} {
  set ends [find_timing_paths -scenes ${mode}_$corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
  incr found [llength $ends]
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $out [list $mode $corner [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [expr {$launch eq "" ? "-" : [get_full_name $launch]}] [expr {$capture eq "" ? "-" : [get_full_name $capture]}] \
      [format %.2f [get_property $end slack]]]
  }
}
close $out
puts "setup_classes: $found endpoints under $bound ps at $corner"
if {$found == 0} { error "setup_classes: no setup path under $bound ps at $corner" }
