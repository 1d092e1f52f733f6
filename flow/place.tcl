source [file join [file dirname [info script]] load.tcl]
load_design $build/4_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing-driven placement
global_placement -timing_driven -density $place_density

# Every data port meets a buffer of its own. buffer_ports passes over a port
# whose net already ends at a buffer, such as one that the timing-driven
# placement put on it, wherever that stands, and over the ports that the
# functional mode holds constant (scan_en, test_mode). Only a port buffer
# made here counts: any other port gets one at its pin. The port buffers and
# port nets are then left as they are, so that no repair resizes a port
# buffer, takes it away or puts cells ahead of it.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
buffer_ports -buffer_cell $port_buffer

proc own_port_buffer {iterm pin} {
  set inst [$iterm getInst]
  expr {![dict exists $::existing [$inst getName]] && [[$inst getMaster] getName] eq $::port_buffer
        && [[$iterm getMTerm] getName] eq $pin}
}

# A port buffer at the pin's centre, drawn into the core by a micron. The
# port keeps its net; the cells on it move to a new net behind the buffer.
proc add_port_buffer {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set net [$bterm getNet]
  set index [incr ::added]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] port_buffer_$index]
  set inner [odb::dbNet_create $block port_buffer_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $inner
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set clock_ports {clk_rx clk_pcie clk_cfg scan_clk}
set port_buffers {}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    if {[$bterm getIoType] eq "OUTPUT"} {
      error "place: output $name has no driver"
    }
    # an input that the block does not read
    $net setDoNotTouch 1
    continue
  }
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  if {[llength $iterms] == 1 && [own_port_buffer [lindex $iterms 0] $pin]} {
    lappend port_buffers [[lindex $iterms 0] getInst]
  } else {
    lappend port_buffers [add_port_buffer $bterm]
  }
  $net setDoNotTouch 1
}
puts "place: [llength $port_buffers] port buffers, $added of them added after buffer_ports"
foreach inst $port_buffers {
  $inst setDoNotTouch 1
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
