source [file join [file dirname [info script]] load.tcl]
load_scenes $build/6_2_repair.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# A via dropped onto a macro pin needs M4 beyond the pin, next to the
# macro's own supply shapes, which the router could not clear where many
# wires meet a macro. The layer above the pins is therefore kept out of a
# strip over each macro's pin edge, and the pins are reached on M4 alone.
set keepout_layer [[ord::get_db_tech] findLayer $pin_keepout_layer]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend pins [$iterm getBBox] }
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
  set x_high [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
  set y_low [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]]
  set y_high [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]]
  set margin [expr {round($pin_keepout_margin * $dbu)}]
  odb::dbObstruction_create $block $keepout_layer [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
    [expr {$x_high + $margin}] [expr {$y_high + $margin}]
}

global_route -congestion_report_file $reports/6_3_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $reports/6_3_groute_before.txt

# the kit may carry no antenna rules, and then there is nothing to repair
set antenna_layers [lmap layer [[ord::get_db_tech] getLayers] { expr {[$layer hasDefaultAntennaRule] ? [$layer getName] : [continue]} }]
if {[llength $antenna_layers]} {
  repair_antennas
}

# repair on the global routes
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin
# Global routes can make a gated clock later than the placement estimate,
# which the repair before routing had timed: at one layout the staging lanes'
# write clocks came 15 to 17 ps later. The setup repair mends hold misses
# that it finds with the buffers that it may use, two or so to a pin, since
# the delay cells are kept from it; a hold repair ahead of it mends them
# with delay cells first. The hold repair after it mends what it changed.
repair_hold $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/6_3_groute_congestion.rpt
estimate_parasitics -global_routing

report_scenes $reports/6_3_groute_timing.txt
report_design_area

save_stage 6_3_groute
