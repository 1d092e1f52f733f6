source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] registers.tcl]
load_design $build/2_grid.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flop has two more pins, so the instance is made again under its
# own name, place and nets.
proc swap_flop {inst master scan_enable} {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $inst }
}

# Plain flip-flops behind the clock controllers become scan flip-flops with
# the same name, so equivalence still pairs them. Those clocked straight from
# a port belong to the controllers and stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavor]} continue
  if {[string match port:* [clock_root $inst]]} {
    incr kept
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $kind]_$flavor]
  swap_flop $inst $scan_master $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped, $kept plain ones left in the clock controllers"

global_connect
save_stage 3_scan
