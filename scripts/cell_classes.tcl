# usage: tclsh scripts/cell_classes.tcl FOLDER STAGE...
# Each STAGE.cells in FOLDER lists a stage's cells as name, master, width and
# height. Cells new at a stage are counted by the cause that their name
# gives, and cells gone are counted back.
lassign $argv folder
set stages [lrange $argv 1 end]

# name patterns of the cells that the flow's steps add, first match wins
set causes {
  {^port_buffer_[0-9]+$}     {port buffer, added after the port-buffer step}
  {^(input|output)[0-9]+$}   {port buffer}
  {^clock_port}              {clock port buffer}
  {^clock_balance_}          {clock balance delay}
  {^(clkbuf|clkload|delaybuf)} {clock tree}
  {^hold[0-9]+$}             {hold repair}
  {^scan_link}               {scan link buffer}
  {^test_net}               {test port net buffer}
  {^(load_slew|max_cap|max_length|wire|fanout)[0-9]+$} {slew and load repair}
  {^(rebuffer|split|gain)[0-9]+$} {setup repair}
}

proc cause {name master} {
  if {[string match TIE* $master]} {
    return "tie cell"
  }
  foreach {pattern cause} $::causes {
    if {[regexp $pattern $name]} { return $cause }
  }
  return other
}

proc read_cells {file} {
  set cells [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line name master width height
    dict set cells $name [list $master [expr {$width * $height / 1.0e6}]]
  }
  close $channel
  return $cells
}

set previous {}
set failed 0
foreach stage $stages {
  set file [file join $folder $stage.cells]
  if {![file exists $file]} {
    puts "cell_classes: FAIL, no cell list $file"
    set failed 1
    continue
  }
  set cells [read_cells $file]
  set added [dict create]
  set removed 0
  if {$previous ne ""} {
    dict for {name cell} $cells {
      if {![dict exists $previous $name]} {
        set key [list [cause $name [lindex $cell 0]] [lindex $cell 0]]
        dict incr added $key
      }
    }
    dict for {name cell} $previous {
      if {![dict exists $cells $name]} { incr removed }
    }
  }
  set area 0.0
  dict for {name cell} $cells { set area [expr {$area + [lindex $cell 1]}] }
  puts [format "%-12s %6d cells %9.1f um2, %5d removed" $stage [dict size $cells] $area $removed]
  set totals [dict create]
  dict for {key count} $added { dict incr totals [lindex $key 0] $count }
  foreach cause [lsort [dict keys $totals]] {
    set masters [lsort -decreasing -integer -index 1 [lmap {key count} $added {
      expr {[lindex $key 0] eq $cause ? [list [lindex $key 1] $count] : [continue]}
    }]]
    puts [format "  %-28s %6d  %s" $cause [dict get $totals $cause] \
      [join [lmap pair [lrange $masters 0 3] { join $pair " " }] ", "]]
  }
  set previous $cells
}
exit $failed
