# usage: make check-clocks [CHECK_DEF=FILE]
# One corner a session, named by CLOCK_CORNER (slow, typical or fast). With
# CHECK_FAULT set, the latest port register of clk_rx is clocked through eight
# more delay cells, and the run exits 1 only if a miss names that register.
set corner $::env(CLOCK_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set other_name [dict get {slow WC typical TC fast BC} $corner]
set def $::env(CHECK_DEF)
set max_insertion 420.0
set max_skew 80.0
set max_port_offset 30.0

foreach lib $::env([dict get {slow LIBS_SLOW typical LIBS_TYPICAL fast LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {![file exists $def]} {
  puts "clock_tree $kit_corner: FAIL, no layout at $def"
  exit 1
}
read_def $def

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The limits hold for the tree as built, so the constraints' derates are
# taken off.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
set macro_cells [get_lib_cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}]
set_timing_derate -early -cell_delay 1.0 $macro_cells
set_timing_derate -late -cell_delay 1.0 $macro_cells

# parasitics extracted by sign-off for this layout, else an estimate
set spef ""
set patterns {parasitics/*.spef */parasitics/*.spef */*/parasitics/*.spef}
foreach candidate [glob -nocomplain -directory build/signoff/$::env(DESIGN) -- {*}$patterns] {
  set name [file rootname [file tail $candidate]]
  if {[string toupper $name] in [list $kit_corner $other_name] && [file mtime $candidate] >= [file mtime $def]} {
    set spef $candidate
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "ESTIMATE from placement, no extracted parasitics newer than the layout"
}

set block [ord::get_db_block]

# the cell that drives a net's clock, through buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return none
}

# rising-edge arrival at a pin in ps, {early late}
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [list $early $late]
}

# sinks by the controller that roots them: flop and latch clock pins, and
# the macros' clock pins
set domains {}
set ahead 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$master isBlock]} {
      if {![sta::is_clock [sta::db_to_sta_pin $iterm]]} continue
    } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set root [clock_root [$iterm getNet]]
    if {[string match port:* $root] || $root eq "none"} {
      incr ahead
    } else {
      dict lappend domains $root $iterm
    }
  }
}

# the clock that each controller passes
set clocks {}
dict for {root iterms} $domains {
  with_output_to_variable text { report_arrival [get_pins "$root/Y"] }
  if {[regexp {\((\S+) \^\)} $text -> clock]} {
    dict set clocks $root $clock
  }
}

# registers on port paths
set port_registers {}
set interface {rx_* pw_* fl_* cr_* rdc_* csr_*}
foreach cell [concat \
    [get_fanout -from [get_ports -filter "direction == input" $interface] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" $interface] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

set planted ""
if {[info exists ::env(CHECK_FAULT)]} {
  set latest -1e9
  foreach iterm [dict get $domains u_rx_clock.u_merge] {
    set pin [sta::db_to_sta_pin $iterm]
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    set found [arrival $pin clk_rx]
    if {$found ne "" && [lindex $found 1] > $latest} {
      set latest [lindex $found 1]
      set victim $iterm
    }
  }
  set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set previous [$victim getNet]
  for {set index 0} {$index < 8} {incr index} {
    set cell [odb::dbInst_create $block $delay_master fault_delay_$index]
    $cell setLocation {*}[[$victim getInst] getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block fault_delay_net_$index]
    [$cell findITerm Y] connect $previous
  }
  $victim disconnect
  $victim connect $previous
  if {$spef eq ""} {
    estimate_parasitics -placement
  }
  set planted [get_full_name [sta::db_to_sta_pin $victim]]
  puts "clock_tree $kit_corner: fault planted, eight delay cells ahead of $planted"
}

# insertion, skew and port offset by domain
set failures {}
set figures {}
puts "clock_tree $kit_corner: $def, parasitics $parasitics, no derates"
puts [format "%-10s %-22s %6s %9s %9s %7s %7s %9s" clock root sinks "min ps" "max ps" "skew" "ports" "port off"]
dict for {root iterms} $domains {
  if {![dict exists $clocks $root]} {
    lappend failures "$root passes no clock"
    continue
  }
  set clock [dict get $clocks $root]

  set registers {}
  set missing 0
  set earliest 1e9
  set latest -1e9
  foreach iterm $iterms {
    set pin [sta::db_to_sta_pin $iterm]
    set found [arrival $pin $clock]
    if {$found eq ""} {
      incr missing
      continue
    }
    lassign $found early late
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set registers $pin [expr {($early + $late) / 2.0}]
    }
    set earliest [expr {min($earliest, $early)}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
  }
  if {$missing} {
    lappend failures "$missing sinks of $clock see no rising edge"
  }
  if {![dict size $registers]} {
    lappend failures "no register is clocked by $clock"
    continue
  }

  # skew from the earliest early arrival to the latest late one, and port
  # offsets from the midpoints, as the port budgets take them
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]

  set port_count 0
  set port_offset 0.0
  set port_pin ""
  dict for {pin time} $registers {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    incr port_count
    if {abs($time - $mean) > $port_offset} {
      set port_offset [expr {abs($time - $mean)}]
      set port_pin [get_full_name $pin]
    }
  }

  puts [format "%-10s %-22s %6d %9.1f %9.1f %7.1f %7d %9.1f" $clock $root [expr {[llength $iterms] - $missing}] $earliest $latest $skew $port_count $port_offset]
  dict set figures $clock [list $latest $skew $port_offset]
  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion %.0f ps at %s, over %.0f" $clock $latest $latest_pin $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.0f ps, over %.0f" $clock $skew $max_skew]
  }
  if {$port_offset > $max_port_offset} {
    lappend failures [format "%s port register %s %.0f ps from the mean, over %.0f" $clock $port_pin $port_offset $max_port_offset]
  }
}
puts "clock_tree $kit_corner: $ahead sinks ahead of the controllers are not counted"

foreach clock {clk_rx clk_pcie clk_cfg} {
  if {![dict exists $figures $clock]} {
    lappend failures "no tree found for $clock"
  }
}

set summary [lmap {clock values} $figures { format "%s %.0f/%.0f/%.0f" $clock {*}$values }]
foreach failure $failures {
  puts "clock_tree $kit_corner: $failure"
}
if {![llength $failures]} {
  puts "clock_tree $kit_corner: PASS (insertion/skew/port offset ps: [join $summary {, }])"
  exit 0
}
puts "clock_tree $kit_corner: FAIL, [llength $failures] misses (insertion/skew/port offset ps: [join $summary {, }])"
if {$planted ne "" && ![llength [lmap failure $failures { expr {[string first $planted $failure] >= 0 ? 1 : [continue]} }]]} {
  puts "clock_tree $kit_corner: the planted delay at $planted was not named"
  exit 2
}
exit 1
