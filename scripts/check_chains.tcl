# usage: CHAIN_ODB=DB router scripts/check_chains.tcl
# With CHECK_FAULT set, a synchronizer's first stage is moved to the end of
# its chain, and the run exits 1 only if a miss names that chain's end.
source flow/settings.tcl
source flow/registers.tcl
source scripts/scan_chains.tcl

set database $::env(CHAIN_ODB)
if {![file exists $database]} {
  puts "check_chains: FAIL, no database at $database"
  exit [expr {[info exists ::env(CHECK_FAULT)] ? 2 : 1}]
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[catch {read_db $database} message]} {
  puts "check_chains: FAIL, $database could not be read: $message"
  exit 2
}
set block [ord::get_db_block]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_chains: FAIL, $text"
}

# The first chain with a first stage ahead of its end loses that flop from
# its place and gets it back behind its last flop, which then drives it. The
# scan_out nets are marked dont_touch, which the copy in memory drops.
proc plant_fault {} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $::chain_count} {incr index} {
    lassign [chain_flops $index] complete chain
    if {!$complete} continue
    set root [clock_root [lindex $chain 0]]
    foreach stage [lrange $chain 0 end-1] next [lrange $chain 1 end] {
      if {![first_stage $stage $root]} continue
      set stage_input [[$stage findITerm SI] getNet]
      [$next findITerm SI] disconnect
      [$next findITerm SI] connect $stage_input
      [$stage findITerm SI] disconnect
      [$stage findITerm SI] connect [[[lindex $chain end] findITerm QN] getNet]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      [$scan_out getNet] setDoNotTouch 0
      $scan_out disconnect
      $scan_out connect [[$stage findITerm QN] getNet]
      return "chain $index ends on the synchronizer stage [$stage getName]"
    }
  }
  return ""
}

set planted ""
if {[info exists ::env(CHECK_FAULT)]} {
  if {[catch {plant_fault} planted] || $planted eq ""} {
    puts "check_chains: FAIL, no fault planted: [expr {$planted eq "" ? "no chain holds a first stage ahead of its end" : $planted}]"
    exit 2
  }
  puts "check_chains: fault planted, $planted"
}

# a check that stops on an error has not passed, nor caught a planted fault
if {[catch {check_chains} result]} {
  puts "check_chains: FAIL, the check stopped: $result"
  exit 2
}
lassign $result flops links across link_cells
set figures "$database: $chain_count chains, $flops flops, $across of $links links between clock leaves, $link_cells delay cells on links"
if {![llength $failures]} {
  puts "check_chains: PASS, $figures"
  exit 0
}
puts "check_chains: FAIL, [llength $failures] findings, $figures"
if {$planted ne "" && $planted ni $failures} {
  puts "check_chains: the planted end on a first stage was not caught"
  exit 2
}
exit 1
