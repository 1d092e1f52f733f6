# usage: make check-inputs [CHECK_NETLIST=FILE]
# With CHECK_FAULT set, rst_rx_n joins the ports under test, and the run exits 1
# only if rst_rx_n alone misses.
foreach lib $::env(LIBS_FAST) {
  read_liberty $lib
}
set netlist $::env(CHECK_NETLIST)
if {![file exists $netlist]} {
  puts "input_registers: FAIL, no netlist at $netlist"
  exit 1
}
read_verilog $netlist
link_design $::env(DESIGN)
read_sdc constraints/shift.sdc

set ports $unsampled_inputs
if {[info exists ::env(CHECK_FAULT)]} {
  set ports [concat $ports [get_ports rst_rx_n]]
  puts "input_registers: fault planted, rst_rx_n added to the ports under test"
}
if {[llength $ports] == 0} {
  puts "input_registers: FAIL, no ports under test"
  exit 1
}

set missed {}
set unread 0
set endpoints 0
foreach port $ports {
  set ends [get_fanout -from $port -endpoints_only -flat]
  if {![llength $ends]} {
    incr unread
  }
  foreach end $ends {
    incr endpoints
    set cell [get_cells -of_objects $end]
    if {[get_property $end lib_pin_name] ne "D" || ![string match SDF* [get_property $cell ref_name]]} {
      lappend missed "[get_full_name $port] reaches [get_full_name $end]"
    }
  }
}

puts "input_registers: [llength $ports] ports, $unread of them unread, $endpoints endpoints"
foreach miss [lrange $missed 0 19] {
  puts "input_registers: $miss"
}
if {[llength $missed]} {
  set planted [expr {[info exists ::env(CHECK_FAULT)] && [llength [lsearch -all -not $missed rst_rx_n*]] == 0}]
  puts "input_registers: FAIL, [llength $missed] endpoints are not a scan flip-flop's D pin"
  exit [expr {$planted ? 1 : 2}]
}
puts "input_registers: PASS, every endpoint is a scan flip-flop's D pin"
