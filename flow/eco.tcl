source [file join [file dirname [info script]] load.tcl]
load_scenes $build/6_4_route.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing on the extracted wires differs from the estimates that the tree
# and the repairs went by, mostly in the clock trees: their wire delays come
# out lower, and the trees that were delayed by cells to match clk_rx come
# out late against it.
extract_wires 6_5_eco_before
report_scenes $reports/6_5_eco_before.txt

# test_mode is held by case analysis in every mode and scan_en in all but
# the capture mode, so their trees carry no transition that the functional
# mode's repair would see, while sign-off's
# electrical check read up to 424 ps of slew on the scan enable tree and
# 411 ps on the test_mode net to the reset selects, against 320. These trees
# are repaired with the constants taken off, and each mode's constants are
# put back for the timing repairs. Reading the constraints again instead lost
# the capture mode's reference register for the AXI4-Lite budgets, and the
# ECO saw hold misses of -148 ps there that sign-off's reading does not have.
set test_ports {scan_en test_mode}
set test_case {}
foreach mode $modes {
  set file [open [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]]
  set text [read $file]
  close $file
  foreach port $test_ports {
    if {![regexp "set_case_analysis\\s+(\[01\])\\s+\\\[get_ports $port\\\]" $text -> value]} {
      if {$mode eq "capture" && $port eq "scan_en"} continue
      error "eco: $mode.sdc holds no constant on $port"
    }
    dict set test_case $mode $port $value
  }
}

global_route -start_incremental
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $test_ports]
}
set_mode [lindex $modes 0]
repair_design -case_ports -slew_margin $slew_margin

# A gate of the test ports' cone that drives a long net reads far less slew
# in the router's delay calculation than in sign-off's: the inverter of
# test_mode to the three reset selects and the clock gates read 181 ps here
# and 408 ps at sign-off, against 320. Each such net gets a strong buffer of
# its own behind the gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cone {}
set frontier [lmap port $test_ports { [$block findBTerm $port] getNet }]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach net $frontier {
    if {[dict exists $cone [$net getName]]} continue
    dict set cone [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [string match ICG* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set frontier $next
}
dict for {name net} $cone {
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1 || [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $test_net_length * $dbu} {
    insert_buffer -net $name -buffer_cell $test_net_buffer -buffer_name test_net -net_name test_net
    puts "eco: test port net $name of [expr {([$box dx] + [$box dy]) / $dbu}] um buffered"
  }
}

foreach mode $modes {
  set_mode $mode
  dict for {port value} [dict get $test_case $mode] {
    set_case_analysis $value [get_ports $port]
  }
}
set_mode [lindex $modes 0]
report_scenes $reports/6_5_eco_restored.txt
repair_hold $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement
global_route -end_incremental

detailed_route -output_drc $reports/6_5_eco_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# The nets that the repair added or moved were timed on estimates, so the
# layout is extracted again and hold repaired again until no end is under
# the margin.
for {set pass 1} {1} {incr pass} {
  extract_wires 6_5_eco_pass$pass
  set worst [worst_slack -min]
  puts [format "eco: pass %d, worst hold %.2f ps" $pass $worst]
  if {$worst >= $eco_hold_margin} break
  if {$pass == $eco_hold_passes} {
    error [format "eco: hold at %.2f ps after %d passes, under the margin of %.1f ps" $worst $pass $eco_hold_margin]
  }
  global_route -start_incremental
  repair_hold $eco_hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_5_eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
}

save_stage 6_5_eco
report_scenes $reports/6_5_eco_timing.txt
report_design_area
