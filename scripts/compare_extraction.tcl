# Endpoint slacks of a routed database under one extraction, for comparing
# the router's parasitics with sign-off's:
#   router   the router's extraction, written out and read back
#   spef     the parasitics in COMPARE_SPEF (one file, read for every corner)
# usage: COMPARE_ODB=DB COMPARE_EXTRACTION=router|spef [COMPARE_SPEF=FILE]
#   COMPARE_OUT=FILE router scripts/compare_extraction.tcl
source [file join [file dirname [info script]] .. flow load.tcl]
load_scenes $::env(COMPARE_ODB)
set kind $::env(COMPARE_EXTRACTION)

switch $kind {
  router {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(COMPARE_OUT).spef
    read_spef $::env(COMPARE_OUT).spef
  }
  spef {
    read_spef $::env(COMPARE_SPEF)
  }
  default { error "compare_extraction: unknown extraction $kind" }
}

set out [open $::env(COMPARE_OUT) w]
set found {min 0 max 0}
foreach scene [lsort [lmap scene [sta::scenes] { $scene name }]] {
  foreach check {min max} {
    set ends [find_timing_paths -scenes $scene -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 100]
    dict incr found $check [llength $ends]
    foreach end $ends {
      puts $out "$scene $check [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] [format %.2f [get_property $end slack]]"
    }
  }
}
close $out
dict for {check count} $found {
  if {$count == 0} { error "compare_extraction: no $check paths within 100 ps of failing" }
}

# clock tree arrivals, the largest source of the difference
set out [open $::env(COMPARE_OUT).clock w]
foreach scene {func_slow func_fast} {
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name==CLK"] {
    puts $out "$scene [get_full_name $pin] [format %.2f [get_property $pin arrival_max_rise]]"
  }
}
close $out
