# usage: tclsh scripts/compare_slacks.tcl ROUTER_SLACKS SIGNOFF_SLACKS
# Both files come from scripts/compare_extraction.tcl on one database. The
# differences are the router's slack less sign-off's, endpoint by endpoint.
lassign $argv router_file signoff_file

proc read_slacks {file} {
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line scene check endpoint startpoint slack
    if {![string is double -strict $slack]} {
      puts "compare_slacks: FAIL, unparsed line in $file: $line"
      exit 1
    }
    dict set slacks [list $scene $check $endpoint] $slack
  }
  close $channel
  return $slacks
}

proc quantile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

set router [read_slacks $router_file]
set signoff [read_slacks $signoff_file]
set status 0
foreach check {min max} {
  foreach bound {1000 30 15} {
    set differences {}
    set worst {0 -}
    dict for {key slack} $signoff {
      if {[lindex $key 1] ne $check || $slack >= $bound || ![dict exists $router $key]} continue
      set difference [expr {[dict get $router $key] - $slack}]
      lappend differences $difference
      if {$difference > [lindex $worst 0]} { set worst [list $difference [lindex $key 2] [lindex $key 0]] }
    }
    set label [expr {$bound == 1000 ? "all within 100 ps" : "sign-off slack under $bound ps"}]
    if {![llength $differences]} {
      puts "compare_slacks: $check, $label: no endpoints"
      continue
    }
    set sorted [lsort -real $differences]
    puts [format "compare_slacks: %s, %s: %d endpoints, median %+.1f, p99 %+.1f, min %+.1f, max %+.1f ps (%s)" \
      $check $label [llength $sorted] [quantile $sorted 0.5] [quantile $sorted 0.99] [lindex $sorted 0] [lindex $sorted end] \
      [lrange $worst 1 end]]
  }
}
set missing [llength [lmap key [dict keys $signoff] { expr {[dict exists $router $key] ? [continue] : $key} }]]
puts "compare_slacks: $missing of [dict size $signoff] sign-off endpoints have no router figure within 100 ps"
