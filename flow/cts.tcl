source [file join [file dirname [info script]] load.tcl]
load_scenes $build/5_place.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Each domain's tree starts at the output of its clock controller or mux.
# The port nets ahead of the controllers are left out, so the controllers'
# own registers keep the port clock and are not balanced against the tree.
set domains {}
foreach merge [get_cells *_clock.u_merge] {
  regexp {^u_([a-z]+)_clock} [get_full_name $merge] -> domain
  dict set domains $domain [$block findInst [get_full_name $merge]]
}
set port_nets [lmap port {clk_rx clk_pcie clk_cfg scan_clk} { [$block findBTerm $port] getNet }]
set_cts_config -skip_nets [get_nets [lmap net $port_nets { $net getName }]]

# Unbounded, the tree spends skew on setup, which the port registers' hold
# budget and the 80 ps skew limit cannot take.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_gate_clones \
  -max_skew $clock_max_skew
estimate_parasitics -placement

# A port that clocks the controllers' own registers gets a buffer, so no
# port drives registers without one between.
foreach net $port_nets {
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  if {$loads > 1} {
    insert_buffer -net [$net getName] -buffer_cell $port_clock_buffer -buffer_name clock_port
  }
}
detailed_placement
estimate_parasitics -placement

proc root_of {domain} { return [[[dict get $::domains $domain] findITerm Y] getNet] }
proc scan_branch_of {domain} { return [[[dict get $::domains $domain] findITerm B] getNet] }

# The sinks of a domain's tree: register and macro clock pins under the
# controller output, through buffers and clock gates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend sinks [$inst getName]/$pin
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} [$master getName]]} {
        if {$pin eq "CLK"} { lappend nets [[$inst findITerm GCLK] getNet] }
      } elseif {$pin eq "CLK"} {
        lappend sinks [$inst getName]/$pin
      }
    }
  }
  return $sinks
}

# Mean late arrival of a domain's sinks in one scene: the controller
# output's arrival in that scene plus the mean delay of the tree below it,
# which is the same in every mode.
proc mean_arrival {domain scene} {
  set merge [get_pins [[dict get $::domains $domain] getName]/Y]
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $merge }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> root]} {
    error "cts: no rising arrival at [get_full_name $merge] in $scene"
  }
  set base [get_property $merge arrival_max_rise]
  set sum 0.0
  set sinks [tree_sinks [root_of $domain]]
  foreach name $sinks {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise] - $base}]
  }
  return [expr {$root + $sum / [llength $sinks]}]
}

# Delay buffers go onto a net of the domain until its mean arrival in the
# scene is nearest the target. The one that overshoots further than it
# gains is taken out again.
proc balance {domain scene net_of target} {
  set mean [mean_arrival $domain $scene]
  set added 0
  while {$target - $mean > $::balance_tolerance} {
    set net [$net_of $domain]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::delay_buffer -buffer_name clock_balance_$domain]
    # the new buffer drives the old loads, so the next one goes behind it
    estimate_parasitics -placement
    set later [mean_arrival $domain $scene]
    if {$later - $target > $target - $mean} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    set mean $later
    if {[incr added] > 40} {
      error "cts: clk_$domain still [expr {$target - $mean}] ps early in $scene after $added delay buffers"
    }
  }
  puts [format "cts: %s in %s at %.1f ps against %.1f ps, %d delay buffers" $domain $scene $mean $target $added]
}

# clk_cfg is edge-aligned with clk_rx and timed against it, so the shorter
# trees get delay at their root until they match clk_rx. In shift all three
# trees run on scan_clk, which reaches each controller on a wire of its own,
# so the scan branches are then matched to the latest one.
set target [mean_arrival rx func_slow]
foreach domain {cfg pcie} {
  balance $domain func_slow root_of $target
}
set target [tcl::mathfunc::max {*}[lmap domain {rx pcie cfg} { mean_arrival $domain shift_slow }]]
foreach domain {rx pcie cfg} {
  balance $domain shift_slow scan_branch_of $target
}

detailed_placement
check_placement

# port budgets now count from the tree's mean arrival
foreach mode $modes {
  read_constraints [file join [file dirname $::env(FLOW_SDC)] $mode.sdc] -mode $mode
}
set_mode [lindex $modes 0]
estimate_parasitics -placement

foreach scene {func_slow shift_slow} {
  foreach domain {rx pcie cfg} {
    puts [format "cts: %s mean arrival in %s %.1f ps" $domain $scene [mean_arrival $domain $scene]]
  }
}
report_clock_latency > $reports/6_1_cts_latency.txt
report_clock_skew >> $reports/6_1_cts_latency.txt
report_scenes $reports/6_1_cts_timing.txt

save_stage 6_1_cts
