# usage: PORT_ODB=DB router scripts/port_buffers.tcl
# Integration guide, Ports: inside the block each data port meets a
# BUFx3_ASAP7_75t_R of its own. An input's net reaches that buffer's input
# alone; an output's net is driven by that buffer and reaches nothing else.
# The buffer's pin stands within max_distance of the port's pin (Manhattan,
# between box centres). Clock ports are not data ports. The pass-through
# pins stand close in the window in the middle of the north and south edges,
# and their buffers stand in rows up to 12 um from them, so the limit is 15 um.
# An input that the block does not read needs no buffer; they are counted.
# With CHECK_FAULT set, the buffer of the first input in name order is moved
# 40 um into the core and the buffer of the first output in name order is
# swapped for a BUFx2_ASAP7_75t_R, in memory; the run exits 1 only if both
# are caught.
source flow/settings.tcl

set max_distance 15.0
set clock_ports {clk_rx clk_pcie clk_cfg scan_clk}

set database $::env(PORT_ODB)
if {![file exists $database]} {
  puts "port_buffers: FAIL, no database at $database"
  exit [expr {[info exists ::env(CHECK_FAULT)] ? 2 : 1}]
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[catch {read_db $database} message]} {
  puts "port_buffers: FAIL, $database could not be read: $message"
  exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc bterm_centre {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    return {}
  }
  centre [lindex $boxes 0]
}
proc iterm_centre {iterm} {
  if {[catch {$iterm getAvgXY} xy] || ![lindex $xy 0]} {
    return [centre [[$iterm getInst] getBBox]]
  }
  lrange $xy 1 2
}

# data ports in name order
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in $clock_ports || $net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  lappend ports [list $name $bterm]
}
set ports [lsort -dictionary -index 0 $ports]
if {![llength $ports]} {
  puts "port_buffers: FAIL, no data port in $database"
  exit 2
}

set planted {}
if {[info exists ::env(CHECK_FAULT)]} {
  foreach direction {INPUT OUTPUT} {
    foreach entry $ports {
      lassign $entry name bterm
      if {[$bterm getIoType] ne $direction} continue
      set net [$bterm getNet]
      set iterms [$net getITerms]
      if {[llength $iterms] != 1} continue
      set inst [[lindex $iterms 0] getInst]
      $inst setDoNotTouch 0
      if {$direction eq "INPUT"} {
        lassign [$inst getLocation] x y
        set core [$block getCoreArea]
        set shift [expr {40 * $dbu}]
        set x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $shift : $x - $shift}]
        $inst setLocation $x $y
        lappend planted $name
        puts "port_buffers: fault planted, the buffer of $name moved 40 um into the core"
      } else {
        $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        lappend planted $name
        puts "port_buffers: fault planted, the buffer of $name swapped for a BUFx2_ASAP7_75t_R"
      }
      break
    }
  }
  if {[llength $planted] != 2} {
    puts "port_buffers: FAIL, the faults could not be planted"
    exit 2
  }
}

set failures {}
proc miss {port text} {
  lappend ::failures $port
  puts "port_buffers: $port $text"
}

set worst 0.0
set worst_port ""
set checked 0
set unread {}
foreach entry $ports {
  lassign $entry name bterm
  incr checked
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT}} {
    miss $name "is an $direction port, which this check does not read"
    continue
  }
  # an input that the block does not read needs no buffer
  if {$direction eq "INPUT" && ![llength $iterms]} {
    lappend unread $name
    continue
  }
  if {[llength $iterms] != 1} {
    miss $name "net [$net getName] reaches [llength $iterms] cell pins, not one buffer alone"
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set from [bterm_centre $bterm]
  if {![llength $from]} {
    miss $name "has no pin shape"
    continue
  }
  set to [iterm_centre $iterm]
  set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_port $name
  }
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set wanted [expr {$direction eq "INPUT" ? "A" : "Y"}]
  if {$master ne $port_buffer || $pin ne $wanted} {
    miss $name [format "meets %s/%s of a %s %.1f um from its pin, not the %s pin of a %s" \
      [$inst getName] $pin $master $distance $wanted $port_buffer]
  } elseif {$distance > $max_distance} {
    miss $name [format "meets its %s %s %.1f um from its pin, over %.1f um" $port_buffer [$inst getName] $distance $max_distance]
  }
}

set figures [format "%d data ports, %d of them inputs that the block does not read, farthest single load or driver %.1f um from its pin (%s)" \
  $checked [llength $unread] $worst $worst_port]
if {![llength $failures]} {
  puts "port_buffers: PASS, $database: $figures"
  exit 0
}
puts "port_buffers: FAIL, [llength $failures] of $checked data ports miss, $database: $figures"
foreach port $planted {
  if {$port ni $failures} {
    puts "port_buffers: the planted fault at $port was not caught"
    exit 2
  }
}
exit 1
