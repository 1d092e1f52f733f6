source [file join [file dirname [info script]] load.tcl]
load_design $build/4_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing-driven placement
global_placement -timing_driven -density $place_density

# every data port meets a buffer of its own
buffer_ports -buffer_cell $port_buffer

# The ports that the functional mode holds constant (scan_en, test_mode) are
# passed over by buffer_ports, so they get theirs here. No repair may then
# take a port's buffer away or put cells ahead of it, which once left
# rst_rx_n without one after the ECO's setup repair.
set clock_ports {clk_rx clk_pcie clk_cfg scan_clk}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
    if {[llength $loads] && !$buffered} {
      insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name input_held -net_name input_held
    }
  }
  $net setDoNotTouch 1
}
estimate_parasitics -placement

# scan_en is held by case analysis in the functional mode, and would keep
# every scan enable pin on one net without -case_ports
repair_design -case_ports

# The repair gives every tied pin a tie cell of its own, over 800 of them on
# macro pins alone. Neighbouring pins of a macro share one again, and the
# placement is legalized with them.
source [file join [file dirname [info script]] ties.tcl]
check_placement -verbose
estimate_parasitics -placement

# stop on an unconstrained endpoint
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts -nonewline $unconstrained
if {[string trim $unconstrained] ne ""} {
  error "place: timing is not fully constrained"
}

# stop on a macro off the core, off the grid, turned or overlapping
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "place: macro $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    error "place: macro $name is turned to [$macro getOrient]"
  }
  if {![$macro isFixed]} {
    error "place: macro $name is not fixed"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "place: macros $name and [$other getName] overlap"
    }
  }
}

# stop on a supply pin left open
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# reports
report_design_area
with_output_to_variable area { report_design_area }
set timing $reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_cell_usage > $reports/5_place_cells.txt

save_stage 5_place
write_def $build/5_place.def
write_verilog -remove_cells [list $tap_master] $build/5_place.v

# congestion from a global route that is not kept
with_output_to_variable routing { global_route -allow_congestion -verbose }
set report [open $reports/5_place_congestion.txt w]
puts $report $routing
close $report
