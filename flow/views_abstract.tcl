lassign [split $::env(ABSTRACT_PART) -] part corner
set design $::env(DESIGN)
set views $::env(BUILD)/views
set tables $::env(ABSTRACT_TABLES)
file mkdir $tables

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# port names and declarations of the netlist, in its order
proc netlist_ports {netlist} {
  set ports {}
  foreach line [split [read_text $netlist] \n] {
    if {[regexp {^\s*(wire|reg|assign)\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $name $direction [string trim $range]]
    }
  }
  return $ports
}

# Both sides count the port delays from the clock ports' edges, which is all
# that a model can be given: the clocks are propagated after the constraints
# are read, so that no register of the block stands in for the clock arrival.
proc read_port_constraints {} {
  with_output_to_variable said { read_sdc constraints/func.sdc }
  set complaints [lsearch -all -inline -regexp [split $said \n] {(?i)warning|error|not found|does nothing}]
  set_propagated_clock [all_clocks]
  return $complaints
}

# worst setup and hold slack, or late and early output slack, of every port
proc port_slacks {file {checked_from {}}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }

  # In the functional mode test_mode shuts the reset select's pin input, and
  # a path bounded by -from then ends there with no check. No model can carry
  # it, so these ports take their setup slack at the registers' own checks.
  set checked {}
  if {[llength $checked_from]} {
    set endpoints [concat [all_registers -data_pins] [all_registers -async_pins]]
    foreach port [get_ports $checked_from] {
      if {[get_property $port direction] ne "input"} continue
      set slack INF
      foreach path [find_timing_paths -from $port -to $endpoints -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
      }
      dict set checked [get_full_name $port] $slack
    }
  }

  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output} || $name in $clock_ports} continue
    set late [get_property $port slack_max]
    if {[dict exists $checked $name]} { set late [dict get $checked $name] }
    lappend lines [join [list $name [get_property $port direction] $late [get_property $port slack_min]] \t]
  }
  write_text $file [join $lines \n]\n
}

switch $part {
  flat {
    foreach lib $::env([dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]) {
      read_liberty $lib
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $views/$design.v
    link_design $design

    # Sign-off's own extraction of this layout where it is newer than the
    # layout, else the views' parasitics, which are extracted the same way.
    set spef [file join $::env(ABSTRACT_SIGNOFF_PARASITICS) [dict get {slow SS fast FF} $corner].spef]
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(BUILD)/6_final.def]} {
      set spef $views/${design}_$corner.spef
    }
    read_spef $spef
    puts "abstract_check flat/$corner: parasitics $spef"
    set complaints [read_port_constraints]
    if {[llength $complaints]} {
      puts "abstract_check flat/$corner: FAIL, constraints: [lrange $complaints 0 2]"
      exit 2
    }
    port_slacks $tables/${corner}_flat.txt $::env(RESET_PORTS)
  }

  model {
    foreach lib $::env([dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]) {
      read_liberty $lib
    }
    set model [file join $::env(ABSTRACT_MODELS) ${design}_$corner.lib]
    read_liberty $model
    read_lef $::env(TECH_LEF)
    read_lef $views/$design.lef

    # the model as the one instance of a wrapper with the block's ports
    set ports [netlist_ports $views/$design.v]
    set declarations [lmap port $ports {
      lassign $port name direction range
      string cat "  $direction " [expr {$range eq "" ? "" : "$range "}] "$name;"
    }]
    set connections [lmap port $ports { string cat ".[lindex $port 0]([lindex $port 0])" }]
    set wrapper $tables/${corner}_wrapper.v
    write_text $wrapper "module ${design}_model ([join [lmap port $ports { lindex $port 0 }] {, }]);\n[join $declarations \n]\n\n  $design u_block ([join $connections {, }]);\nendmodule\n"
    read_verilog $wrapper
    link_design ${design}_model

    # Only the pins inside the block that the flat constraints name are
    # missing here: the test gates of the clock controllers.
    set complaints [lsearch -all -inline -not -regexp [read_port_constraints] {u_scan_gate}]
    if {[llength $complaints]} {
      puts "abstract_check model/$corner: FAIL, constraints: [lrange $complaints 0 2]"
      exit 2
    }
    if {[info exists ::env(ABSTRACT_TOP)] && $::env(ABSTRACT_TOP) ne ""} {
      source $::env(ABSTRACT_TOP)
    }
    port_slacks $tables/${corner}_model.txt
  }

  damage {
    # the late clock-to-output arc of the slow model made 5% slower, rise
    # and fall, since the early times stand in the group with an sdf_cond
    set port $::env(ABSTRACT_FAULT_PORT)
    set text [read_text $::env(ABSTRACT_MODELS)/${design}_slow.lib]
    set start [string first "pin(\"$port\") \{" $text]
    set next [string first "pin(\"" $text [expr {$start + 1}]]
    set group [string first "timing() \{" $text $start]
    while {$group >= 0} {
      set condition [string first "sdf_cond" $text $group]
      if {$condition < 0 || $condition > [string first "cell_rise(" $text $group]} break
      set group [string first "timing() \{" $text [expr {$group + 1}]]
    }
    if {$start < 0 || $group < 0 || ($next >= 0 && $group > $next)} {
      puts "abstract_check: FAIL, no late clock-to-output arc of $port"
      exit 2
    }
    foreach table {cell_rise cell_fall} {
      set arc [string first "$table\(" $text $group]
      set first [expr {[string first "values(" $text $arc] + 7}]
      set last [expr {[string first ");" $text $first] - 1}]
      set values [string range $text $first $last]
      set scaled [regsub -all {[-0-9.]+} $values {[format %.2f [expr {\0 * 1.05}]]}]
      set text [string replace $text $first $last [subst -nobackslashes -novariables $scaled]]
    }
    file mkdir $tables/models
    write_text $tables/models/${design}_slow.lib $text
    file copy -force $::env(ABSTRACT_MODELS)/${design}_fast.lib $tables/models
    puts "abstract_check: fault planted, late clock-to-output of $port in the slow model scaled by 1.05"
  }

  compare {
    set scan_ports $::env(ABSTRACT_SCAN_PORTS)

    # port groups as the port constraints list them, each under its label
    set groups {}
    set label ""
    foreach line [split [read_text constraints/ports.sdc] \n] {
      if {[string trim $line] eq ""} {
        set label ""
      } elseif {[regexp {^#\s*(.*)} $line -> text]} {
        if {$label eq ""} { set label $text }
      } elseif {$label ne "" && ![regexp {^\s*set_(driving_cell|load)} $line]} {
        foreach {match list single} [regexp -all -inline {get_ports (?:\{([^\}]*)\}|(\S+?)\])} $line] {
          foreach pattern [concat $list $single] { dict lappend groups $label $pattern }
        }
      }
    }

    set report {}
    set failures {}
    set slacks {}
    foreach corner {slow fast} {
      foreach side {flat model} {
        set file $tables/${corner}_$side.txt
        if {![file exists $file]} {
          lappend failures "$corner: no table $file"
          continue
        }
        foreach line [split [string trim [read_text $file]] \n] {
          lassign [split $line \t] name direction late early
          dict set slacks $corner $side $name [list $direction $late $early]
        }
      }
      if {![dict exists $slacks $corner flat] || ![dict exists $slacks $corner model]} continue
      set flat [dict get $slacks $corner flat]
      set model [dict get $slacks $corner model]

      # every port in one group, the rest under other
      set members {}
      foreach name [lsort -dictionary [dict keys $flat]] {
        set found other
        dict for {label patterns} $groups {
          foreach pattern $patterns {
            if {[string match $pattern $name]} { set found $label; break }
          }
          if {$found ne "other"} break
        }
        dict lappend members $found $name
      }

      dict for {label names} $members {
        set worst [dict create setup {0 -} hold {0 -} late {0 -} early {0 -}]
        set timed 0
        set untimed 0
        foreach name $names {
          if {![dict exists $model $name]} {
            lappend failures "$corner $name: not in the model"
            continue
          }
          lassign [dict get $flat $name] direction flat_late flat_early
          lassign [dict get $model $name] model_direction model_late model_early
          if {$flat_late eq "INF" && $flat_early eq "INF" && $model_late eq "INF" && $model_early eq "INF"} {
            incr untimed
            continue
          }
          incr timed
          set tolerance $::env(ABSTRACT_TOLERANCE)
          foreach pattern $scan_ports {
            if {[string match $pattern $name]} { set tolerance $::env(ABSTRACT_SCAN_TOLERANCE) }
          }
          if {$direction eq "input"} {
            set checks [list setup $flat_late $model_late 1 hold $flat_early $model_early 1]
          } else {
            set checks [list late $flat_late $model_late 1 early $flat_early $model_early -1]
          }

          # model minus flat of the setup, the hold or the clock-to-output
          foreach {check flat_slack model_slack sign} $checks {
            if {$flat_slack eq "INF" && $model_slack eq "INF"} continue
            if {$flat_slack eq "INF" || $model_slack eq "INF"} {
              lappend failures "$corner $name $check: slack $flat_slack flat, $model_slack model"
              continue
            }
            set difference [expr {$sign * ($flat_slack - $model_slack)}]
            if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
              dict set worst $check [list $difference $name]
            }
            if {abs($difference) > $tolerance} {
              lappend failures [format "%s %s %s: %+.2f ps" $corner $name $check $difference]
            }
          }
        }
        set cells [lmap check {setup hold late early} {
          lassign [dict get $worst $check] difference name
          expr {$name eq "-" ? "-" : [format "%+.2f %s" $difference $name]}
        }]
        lappend report [join [list $label $corner $timed $untimed {*}$cells] " | "]
      }
    }

    puts "abstract_check: model minus flat in ps, tolerance $::env(ABSTRACT_TOLERANCE) ps, $::env(ABSTRACT_SCAN_TOLERANCE) ps on $scan_ports"
    puts "group | corner | timed | untimed | setup | hold | clock-to-output late | early"
    foreach line $report { puts $line }
    foreach failure [lrange $failures 0 19] { puts "abstract_check miss: $failure" }
    if {[llength $failures] > 20} { puts "abstract_check miss: [expr {[llength $failures] - 20}] more" }

    # A test passes only if its planted fault is the one miss.
    if {[info exists ::env(ABSTRACT_FAULT_PORT)] && $::env(ABSTRACT_FAULT_PORT) ne ""} {
      set port $::env(ABSTRACT_FAULT_PORT)
      set others [lsearch -all -inline -not -glob $failures "slow $port *"]
      if {![llength $failures] || [llength $others]} {
        puts "abstract_check: [llength $failures] misses, [llength $others] of them not the planted fault"
        exit 2
      }
    }
    puts "abstract_check: [expr {[llength $failures] ? "FAIL" : "PASS"}], [llength $failures] misses"
    exit [expr {[llength $failures] > 0}]
  }

  default {
    error "ABSTRACT_PART is flat-CORNER, model-CORNER, damage or compare, not $::env(ABSTRACT_PART)"
  }
}
