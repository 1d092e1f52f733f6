# Links of a chain may pass through buffers and inverters, the repairs' own
# inverters (CKINV) and the hold delay cells among them.
proc scan_passes {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# the scan flops whose scan input a net reaches
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[scan_passes $inst]} {
      set found [concat $found [scan_inputs [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {$net eq $port} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_passes $inst]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
    }
  }
  return 0
}

# A chain's flops from scan_in to scan_out, and whether the walk got there.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set chain {}
  while {![reaches_port $net $out]} {
    set next [scan_inputs $net]
    if {[llength $next] != 1 || [llength $chain] > 10 * $::max_chain_length} {
      return [list 0 $chain]
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  return [list 1 $chain]
}

# hold delay cells between a scan input and the pin that drives its link
proc delay_cells {flop} {
  set count 0
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![scan_passes $driver]} break
    if {[string match HB* [[$driver getMaster] getName]]} { incr count }
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# Every port is used, each chain lies on one clock tree, is no longer than the
# limit and does not end on a synchronizer's first stage, and every scan flop
# is in exactly one chain. Links between clock leaves and the delay cells in
# front of scan inputs are counted, not judged.
proc check_chains {} {
  set block [ord::get_db_block]
  set chained {}
  set links 0
  set across 0
  set link_cells 0
  set port_cells 0
  for {set index 0} {$index < $::chain_count} {incr index} {
    lassign [chain_flops $index] complete chain
    if {!$complete} {
      fail "chain $index breaks after [llength $chain] flops"
      continue
    }
    set roots [lsort -unique [lmap flop $chain { clock_root $flop }]]
    if {[llength $roots] != 1} {
      fail "chain $index mixes the clock trees $roots"
    }
    if {[llength $chain] > $::max_chain_length} {
      fail "chain $index holds [llength $chain] flops, over $::max_chain_length"
    }
    if {[first_stage [lindex $chain end] [lindex $roots 0]]} {
      fail "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    incr port_cells [delay_cells [lindex $chain 0]]
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      incr links
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr across }
      incr link_cells [delay_cells $to]
    }
    foreach flop $chain { dict incr chained [$flop getName] }
    puts [format "chain %2d: %4d flops on %s" $index [llength $chain] [lindex $roots 0]]
  }
  set astray {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && (![dict exists $chained $name] || [dict get $chained $name] != 1)} {
      lappend astray $name
    }
  }
  if {[llength $astray]} {
    fail "chain: [llength $astray] scan flops are in no chain or in two, such as [lrange $astray 0 2]"
  }
  puts "links: $links, $across between clock leaves, $link_cells delay cells in front of their scan inputs, $port_cells behind the scan_in ports"
  return [list [dict size $chained] $links $across $link_cells]
}
