source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pins.tcl]
load_design $::env(SYNTH_NETLIST)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# core from the synthesized area, macros included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The die, not the core, takes the aspect ratio, so the margin comes out of
# the height and width: (ratio h - 2 m)(h - 2 m) = core area.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin_sum [expr {2.0 * $core_margin * ($aspect_ratio + 1.0)}]
set die_height [expr {($margin_sum + sqrt($margin_sum ** 2 - 4.0 * $aspect_ratio * (4.0 * $core_margin ** 2 - $core_area))) / (2.0 * $aspect_ratio)}]
set core_width [expr {$aspect_ratio * $die_height - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]
odb::dbDoubleProperty_create $block synthesized_area [expr {$cell_area + $macro_area}]

set site_width 0.054
set row_height 0.270
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
# a fixed outline, where the settings give one
if {[info exists core_sites]} {
  set sites $core_sites
  set rows $core_rows
  puts [format "floorplan: fixed core of %d sites by %d rows, utilization %.1f%% of the synthesized area" \
    $sites $rows [expr {100.0 * ($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}]]
}

# The die starts at the origin, so that the abstract's outline is the die. The
# core starts on the first site and row at or beyond the margin, so the east
# and north margins come out slightly under it (1.948 and 1.84 um).
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set margin_dbu [dbu $core_margin]
set core_x0 [expr {(($margin_dbu + $site_dbu - 1) / $site_dbu) * $site_dbu}]
set core_y0 [expr {(($margin_dbu + $row_dbu - 1) / $row_dbu) * $row_dbu}]
set core_box [list $core_x0 $core_y0 [expr {$core_x0 + $sites * $site_dbu}] [expr {$core_y0 + $rows * $row_dbu}]]
set die_box [list 0 0 [expr {$sites * $site_dbu + 2 * $margin_dbu}] [expr {$rows * $row_dbu + 2 * $margin_dbu}]]
initialize_floorplan -site $site -die_area [lmap value $die_box { um $value }] -core_area [lmap value $core_box { um $value }]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# rows and die as asked
set die [$block getDieArea]
set made_rows [llength [$block getRows]]
set made_sites [[lindex [$block getRows] 0] getSiteCount]
if {$made_rows != $rows || $made_sites != $sites || [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $die_box} {
  error "floorplan: $made_rows rows of $made_sites sites in a die of [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]], not $rows of $sites in $die_box"
}
puts [format "floorplan: die %.3f x %.3f um at the origin, core from (%.3f, %.3f) um, %d rows of %d sites" \
  [um [lindex $die_box 2]] [um [lindex $die_box 3]] [um $core_x0] [um $core_y0] $rows $sites]

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# macros by master, and by name where two uses share a master
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set descriptor_cache [macros_of $descriptor_cache_master]
set queue_state [macros_of $queue_state_master $queue_state_pattern]
set staging [macros_of $staging_master $staging_pattern]
set command_queues [macros_of $command_queue_master]
set records [macros_of $record_master]
foreach {name list count} [list "descriptor cache" $descriptor_cache 2 "queue state" $queue_state 2 \
                             staging $staging 8 "command queue" $command_queues 8 records $records 2] {
  if {[llength $list] != $count} {
    error "floorplan: found [llength $list] $name macros, expected $count"
  }
}

proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }

# on the site and row grid, rounded towards the middle of the core
proc place {inst x y orient} {
  set center_x [expr {$x + [width_of $inst] / 2.0}]
  set center_y [expr {$y + [height_of $inst] / 2.0}]
  set step_x [expr {$::site_width * ($center_x < ($::core_llx + $::core_urx) / 2.0 ? 1 : -1)}]
  set step_y [expr {$::row_height * ($center_y < ($::core_lly + $::core_ury) / 2.0 ? 1 : -1)}]
  set x [expr {$::core_llx + ceil(($x - $::core_llx) / $step_x - 1e-6) * $step_x}]
  set y [expr {$::core_lly + ceil(($y - $::core_lly) / $step_y - 1e-6) * $step_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Every macro has its pins on its west edge (R0), where the logic that
# drives it lies, and each column has a channel in front of its pins.
set band_low [expr {$core_lly + $edge_band}]
set band_high [expr {$core_ury - $edge_band}]
set column_height [expr {[height_of [lindex $descriptor_cache 0]] + $macro_halo + [height_of [lindex $queue_state 0]]}]
if {$column_height > $band_high - $band_low} {
  error "floorplan: a descriptor cache and queue state column ($column_height um) does not fit between the edge bands"
}

# west columns, descriptor cache under queue state in one, above it in the other
set x [expr {$core_llx + $ingress_width}]
place [lindex $descriptor_cache 0] $x $band_low R0
place [lindex $queue_state 0] $x [expr {$band_high - [height_of [lindex $queue_state 0]]}] R0
set x [expr {$x + [width_of [lindex $descriptor_cache 0]] + $west_channel}]
place [lindex $queue_state 1] $x $band_low R0
place [lindex $descriptor_cache 1] $x [expr {$band_high - [height_of [lindex $descriptor_cache 1]]}] R0
set west_end [expr {$x + [width_of [lindex $descriptor_cache 1]]}]

# records east, facing the orderer
set record_x [expr {$core_urx - $egress_width - [width_of [lindex $records 0]]}]
set middle [expr {($core_lly + $core_ury) / 2.0}]
place [lindex $records 0] $record_x [expr {$middle - $macro_halo / 2.0 - [height_of [lindex $records 0]]}] R0
place [lindex $records 1] $record_x [expr {$middle + $macro_halo / 2.0}] R0

# two rows of four, with a channel in front of each column
proc block_width {macros} { return [expr {4 * [width_of [lindex $macros 0]] + 3 * $::lane_channel}] }
proc place_block {macros x} {
  set height [height_of [lindex $macros 0]]
  set step [expr {[width_of [lindex $macros 0]] + $::lane_channel}]
  set index 0
  foreach y [list [expr {$::middle - $::row_gap / 2.0 - $height}] [expr {$::middle + $::row_gap / 2.0}]] {
    for {set column 0} {$column < 4} {incr column} {
      place [lindex $macros $index] [expr {$x + $column * $step}] $y R0
      incr index
    }
  }
}

# staging and command queues centred between the splitter and the orderer
set blocks_width [expr {[block_width $staging] + $block_gap + [block_width $command_queues]}]
set spare [expr {($record_x - $west_end - $blocks_width) / 2.0}]
if {$spare < $splitter_width || $spare < $orderer_width} {
  error [format "floorplan: %.1f um each for the splitter and the orderer, short of %.1f and %.1f" $spare $splitter_width $orderer_width]
}
set staging_west [expr {$west_end + $spare}]
place_block $staging $staging_west
set command_queue_west [expr {$staging_west + [block_width $staging] + $block_gap}]
place_block $command_queues $command_queue_west
set command_queue_east [expr {$command_queue_west + [block_width $command_queues]}]

# pass-through window over the staging and command-queue blocks
set window_middle [expr {($staging_west + $command_queue_east) / 2.0}]
set window_low [expr {$window_middle - $passthrough_window / 2.0}]
set window_high [expr {$window_middle + $passthrough_window / 2.0}]

# pass-through pins, bit for bit at the same x on both edges
set die [$block getDieArea]
set die_lly [um [$die yMin]]
set die_ury [um [$die yMax]]
set bits [llength [get_ports rdc_s_data*]]
set step [expr {$passthrough_window / $bits}]
for {set bit 0} {$bit < $bits} {incr bit} {
  set layer [lindex $north_south_layers [expr {$bit % 2}]]
  set pitch [expr {[um [[[ord::get_db_tech] findLayer $layer] getPitchX]]}]
  set x [expr {$window_low + ($bit + 0.5) * $step}]
  set x [expr {round($x / $pitch) * $pitch}]
  place_pin -pin_name "rdc_s_data\[$bit\]" -layer $layer -location [list $x $die_lly] -force_to_die_boundary
  place_pin -pin_name "rdc_n_data\[$bit\]" -layer $layer -location [list $x $die_ury] -force_to_die_boundary
}

# other pins by interface side, scan ports east until the chains are known
place_interface_pins $window_low $window_high {} [get_ports {scan_in* scan_out*}]

# pass-through stages in the edge bands under their pins
proc band {name registers y_low y_high} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $::window_low] [dbu $y_low] [dbu $::window_high] [dbu $y_high]
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst [$::block findInst [get_full_name $register]]
  }
  puts "floorplan: [llength $registers] registers in $name"
}
# The north stage is found from the south one, because the fan-in of
# rdc_n_data also holds the clk_pcie reset synchronizer through its mask.
set south_registers [get_fanout -from [get_ports rdc_s_data*] -endpoints_only -only_cells]
set south_outputs [get_pins -of_objects $south_registers -filter "direction == output"]
band south_band $south_registers $core_lly $band_low
band north_band [get_fanout -from $south_outputs -endpoints_only -only_cells] $band_high $core_ury

save_stage 1_floorplan
