source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] registers.tcl]
load_scenes $build/6_1_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc passes {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the scan flip-flop that feeds a scan input, through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [driver $net]
    if {$inst eq "" || ![passes $inst]} {
      return [expr {$inst ne "" && [is_scan_flop $inst] ? $inst : ""}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the scan inputs that a net reaches, through buffers and inverters
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[passes $inst]} {
      lappend found {*}[scan_inputs [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# a net that no pin reads any more goes, with the buffers that fed only it
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![passes $inst]} return
    lappend inputs [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    if {$input ne "NULL"} { remove_dead $input }
  }
}

# scan flip-flops by clock leaf, the net on their clock pins
set leaf_flops {}
set leaf_root {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend leaf_flops $leaf $inst
  if {![dict exists $leaf_root $leaf]} { dict set leaf_root $leaf [clock_root $inst] }
}

# clock arrival at a pin in shift mode at the fast corner, where hold binds
proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene shift_fast -digits 3 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "restitch: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Each leaf's path up its tree, from the cell that drives the leaf to the
# domain's root, with the early and late arrival at every cell's output.
set leaf_path {}
set node_arrival {}
set children {}
dict for {leaf flops} $leaf_flops {
  set path {}
  set net [$block findNet $leaf]
  while {$net ne "NULL"} {
    set inst [driver $net]
    if {$inst eq ""} break
    lappend path [$inst getName]
    if {![dict exists $node_arrival [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set node_arrival [$inst getName] [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        }
      }
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[passes $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set leaf_path $leaf $path
  dict set node_arrival $leaf [arrival [get_pins [[lindex $flops 0] getName]/CLK]]
  foreach child [concat [list $leaf] [lrange $path 0 end-1]] parent $path {
    if {![dict exists $children $parent] || $child ni [dict get $children $parent]} {
      dict lappend children $parent $child
    }
  }
}

# Hold skew of a link between two leaves as the timer sees it: the late
# arrival at the capturing leaf less the early one at the launching leaf,
# less the pessimism of the clock path that both share.
set skews {}
proc hold_skew {from to} {
  if {[dict exists $::skews "$from $to"]} { return [dict get $::skews "$from $to"] }
  set shared [lindex [dict get $::leaf_path $from] end]
  foreach node [dict get $::leaf_path $from] {
    if {$node in [dict get $::leaf_path $to]} {
      set shared $node
      break
    }
  }
  lassign [dict get $::node_arrival $shared] shared_early shared_late
  set skew [expr {[lindex [dict get $::node_arrival $to] 1] - [lindex [dict get $::node_arrival $from] 0]
    - ($shared_late - $shared_early)}]
  dict set ::skews "$from $to" $skew
  return $skew
}

# leaf and subtree centroids, weighted by flops
set leaf_center {}
dict for {leaf flops} $leaf_flops {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [center $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  dict set leaf_center $leaf [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}
set node_center {}
proc node_center {node} {
  if {[dict exists $::node_center $node]} { return [dict get $::node_center $node] }
  if {[dict exists $::leaf_flops $node]} {
    set weight [llength [dict get $::leaf_flops $node]]
    set result [concat [dict get $::leaf_center $node] $weight]
  } else {
    set x 0.0
    set y 0.0
    set weight 0
    foreach child [dict get $::children $node] {
      lassign [node_center $child] cx cy cw
      set x [expr {$x + $cx * $cw}]
      set y [expr {$y + $cy * $cw}]
      incr weight $cw
    }
    set result [list [expr {$x / $weight}] [expr {$y / $weight}] $weight]
  }
  dict set ::node_center $node $result
  return $result
}

# Leaves in the order of their tree, depth first, each subtree entered at the
# child nearest to where the last one ended, so that most neighbours in the
# order share a buffer near the leaves.
proc tree_order {node point} {
  if {[dict exists $::leaf_flops $node]} {
    return [list [list $node] [dict get $::leaf_center $node]]
  }
  set order {}
  set rest [dict get $::children $node]
  while {[llength $rest]} {
    set nearest [lindex $rest 0]
    foreach child $rest {
      if {[distance [node_center $child] $point] < [distance [node_center $nearest] $point]} { set nearest $child }
    }
    set rest [lsearch -all -inline -exact -not $rest $nearest]
    lassign [tree_order $nearest $point] part point
    lappend order {*}$part
  }
  return [list $order $point]
}

# A link between leaves costs its length in um, and 10 um more for every ps
# of hold skew over 6 ps. Up to 6 ps, the spread of clock-to-output and hold
# time covers it, so such a link counts as going from a later leaf to an
# earlier or equal one.
set skew_tolerance 6.0
set skew_weight 10.0
set costs {}
proc link_cost {from to} {
  if {![dict exists $::costs "$from $to"]} {
    set skew [expr {max(0.0, [hold_skew $from $to] - $::skew_tolerance)}]
    dict set ::costs "$from $to" [expr {[distance [dict get $::leaf_center $from] [dict get $::leaf_center $to]] + $::skew_weight * $skew}]
  }
  return [dict get $::costs "$from $to"]
}

proc path_cost {leaves} {
  set sum 0.0
  foreach from [lrange $leaves 0 end-1] to [lrange $leaves 1 end] {
    set sum [expr {$sum + [link_cost $from $to]}]
  }
  return $sum
}

# Runs of up to four leaves move, either way round, to the place within a
# dozen positions that lowers the cost most, until no move gains.
proc refine {order} {
  set window 12
  for {set round 0} {$round < 30} {incr round} {
    set moved 0
    foreach size {1 2 3 4} {
      for {set i 0} {$i + $size <= [llength $order]} {incr i} {
        set last [expr {$i + $size - 1}]
        set run [lrange $order $i $last]
        set rest [lreplace $order $i $last]
        set before [lrange $order [expr {$i - 1}] [expr {$i - 1}]]
        set after [lrange $order [expr {$last + 1}] [expr {$last + 1}]]
        set saved [expr {[path_cost [concat $before $run $after]] - [path_cost [concat $before $after]]}]
        set best 0.0
        set best_place ""
        for {set j [expr {max(0, $i - $window)}]} {$j <= min([llength $rest], $i + $window)} {incr j} {
          set left [lrange $rest [expr {$j - 1}] [expr {$j - 1}]]
          set right [lrange $rest $j $j]
          foreach candidate [list $run [lreverse $run]] {
            set delta [expr {[path_cost [concat $left $candidate $right]] - [path_cost [concat $left $right]] - $saved}]
            if {$delta < $best - 1e-6} {
              set best $delta
              set best_place [list $j $candidate]
            }
          }
        }
        if {$best_place ne ""} {
          lassign $best_place j candidate
          set order [linsert $rest $j {*}$candidate]
          set moved 1
        }
      }
    }
    if {!$moved} break
  }
  return $order
}

# Flops of a leaf from the one nearest the entry, nearest neighbour next, and
# the one nearest the next leaf last.
proc leaf_order {flops entry target} {
  set rest [lmap flop $flops { list $flop {*}[center $flop] }]
  set order {}
  set finish ""
  if {$target ne "" && [llength $rest] > 1} {
    set finish [lindex [lsort -real -index 1 [lmap item $rest { list $item [distance [lrange $item 1 2] $target] }]] 0 0]
    set rest [lsearch -all -inline -exact -not $rest $finish]
  }
  set point $entry
  while {[llength $rest]} {
    set nearest [lindex [lsort -real -index 1 [lmap item $rest { list $item [distance [lrange $item 1 2] $point] }]] 0 0]
    set rest [lsearch -all -inline -exact -not $rest $nearest]
    lappend order [lindex $nearest 0]
    set point [lrange $nearest 1 2]
  }
  if {$finish ne ""} { lappend order [lindex $finish 0] }
  return $order
}

# the present chains: each port's first flop and the pin that carries the
# last flop's output to scan_out
set port_domain {}
set head_net {}
set tail_sink {}
set scan_out_buffers {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set first [scan_inputs [$scan_in getNet]]
  if {[llength $first] != 1} {
    error "restitch: scan_in\[$index\] reaches [llength $first] scan inputs"
  }
  dict set head_net $index [[lindex $first 0] getNet]
  dict lappend port_domain [clock_root [[lindex $first 0] getInst]] $index

  # The new last flop drives scan_out's port buffer itself. The inverters
  # that placement's repairs put on the old flop's way to it go with the
  # old net, since the part left behind could hold an odd number of them
  # and turn the chain's output over (chains 6 and 17 once did).
  set net [$scan_out getNet]
  set port_buffer [driver $net]
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "restitch: scan_out\[$index\] has no port buffer"
  }
  set sink [$port_buffer findITerm A]
  dict set tail_sink $index [list $sink 1]
  # The placement leaves port buffers untouched; this step alone moves the
  # input of scan_out's buffer, and leaves the buffer untouched again.
  $port_buffer setDoNotTouch 0
  lappend scan_out_buffers $port_buffer
}

# links of the chains as stitched
proc link_figures {} {
  set links 0
  set across 0
  set against 0
  set wire 0.0
  foreach leaf [dict keys $::leaf_flops] {
    foreach flop [dict get $::leaf_flops $leaf] {
      set source [scan_source [$flop findITerm SI]]
      if {$source eq ""} continue
      set source_leaf [[[$source findITerm CLK] getNet] getName]
      incr links
      set wire [expr {$wire + [distance [center $source] [center $flop]]}]
      if {$source_leaf ne $leaf} {
        incr across
        if {[hold_skew $source_leaf $leaf] > $::skew_tolerance} { incr against }
      }
    }
  }
  return [list $links $across $against $wire]
}

# worst shift-mode hold slack at the scan inputs, and how many lie under the
# margin of the hold repair
proc scan_hold {} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes shift_fast -to [get_pins -hierarchical */SI] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::hold_margin -format end -digits 2
  }
  set slacks [regexp -all -inline -line {^\S+/SI \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text]
  set slacks [lmap {match slack} $slacks { set slack }]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  return [list $worst [llength $slacks]]
}

set before [link_figures]
set hold_before [scan_hold]

# new order of each domain, cut into as many chains as it has ports
set chains {}
set die [$block getDieArea]
dict for {root ports} $port_domain {
  set start [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]]
  set leaves [refine [lindex [tree_order $root $start] 0]]

  set flops {}
  set entry [dict get $leaf_center [lindex $leaves 0]]
  foreach leaf $leaves next [lrange $leaves 1 end] {
    set target [expr {$next eq "" ? "" : [dict get $leaf_center $next]}]
    set part [leaf_order [dict get $leaf_flops $leaf] $entry $target]
    lappend flops {*}$part
    set entry [center [lindex $part end]]
  }

  set count [llength $ports]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  if {$size > $max_chain_length} {
    error "restitch: $root needs chains of $size flops with $count scan ports, over $max_chain_length"
  }
  set slices {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set chain [lrange $flops [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [first_stage [lindex $chain $last] $root]} {incr last -1} {}
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    set x_sum 0.0
    foreach flop $chain { set x_sum [expr {$x_sum + [lindex [center $flop] 0]}] }
    lappend slices [list [expr {$x_sum / [llength $chain]}] $chain]
  }

  # the domain's ports keep their west-to-east order
  foreach index [lsort -integer $ports] entry [lsort -real -index 0 $slices] {
    dict set chains $index [list $root [lindex $entry 1]]
  }
}

set chained [tcl::mathop::+ {*}[lmap {index entry} $chains { llength [lindex $entry 1] }]]
set scan_flops [tcl::mathop::+ {*}[lmap {leaf flops} $leaf_flops { llength $flops }]]
if {$chained != $scan_flops} {
  error "restitch: the chains hold $chained flops of $scan_flops"
}

# reconnect every scan input, then each scan_out to its new last flop
set old_nets {}
dict for {index entry} $chains {
  lassign $entry root chain
  set previous [dict get $head_net $index]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
      $si connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set sink [lindex [dict get $tail_sink $index] 0]
  if {[$sink getNet] ne $previous} {
    lappend old_nets [[$sink getNet] getName]
    $sink disconnect
    $sink connect $previous
  }
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { remove_dead $net }
}

# A link longer than 10 um, and the way from a last flop to scan_out, gets a
# buffer beside the flop that drives it. Its functional output net then
# carries no more scan wire than before, which leaves the register-to-register
# timing as it was.
set link_buffer BUFx2_ASAP7_75t_R
set buffered_length 10.0
set link_buffers 0
dict for {index entry} $chains {
  set chain [lindex $entry 1]
  set loads {}
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lappend loads $from [$to findITerm SI]
  }
  lassign [dict get $tail_sink $index] sink is_pin
  if {$is_pin} {
    lappend loads [lindex $chain end] $sink
  }
  foreach {from load} $loads {
    if {[distance [center $from] [center [$load getInst]]] > $buffered_length} {
      insert_buffer -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] -buffer_cell $link_buffer \
        -location [center $from] -buffer_name scan_link -net_name scan_link
      incr link_buffers
    }
  }
}
foreach port_buffer $scan_out_buffers {
  $port_buffer setDoNotTouch 1
}
detailed_placement
check_placement
estimate_parasitics -placement

set after [link_figures]
set hold_after [scan_hold]

set report [open $reports/chains.txt w]
dict for {index entry} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $entry root chain
  puts $report [format "chain %2d  %-28s %4d flops  %s .. %s" $index $root [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts $report [format "clock leaves: %d of scan flops" [dict size $leaf_flops]]
foreach {label position} {links 0 "links across leaves" 1 "links over 6 ps of hold skew" 2} {
  puts $report [format "%s: %d as stitched, %d now" $label [lindex $before $position] [lindex $after $position]]
}
puts $report [format "link length: %.0f um as stitched, %.0f um now" [lindex $before 3] [lindex $after 3]]
puts $report [format "link buffers: %d on links over %.0f um and to scan_out" $link_buffers $buffered_length]
puts $report [format "scan inputs under %s ps of shift hold slack at the fast corner: %d as stitched (worst %s ps), %d now (worst %s ps)" \
  $hold_margin [lindex $hold_before 1] [lindex $hold_before 0] [lindex $hold_after 1] [lindex $hold_after 0]]
close $report
puts "restitch: [dict size $chains] chains, lengths [lmap {index entry} [lsort -integer -stride 2 -index 0 $chains] { llength [lindex $entry 1] }]"
puts "restitch: links across leaves [lindex $before 1] before, [lindex $after 1] after; over the skew tolerance [lindex $before 2] before, [lindex $after 2] after"

save_stage 6_1_restitch
