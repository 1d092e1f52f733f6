source [file join [file dirname [info script]] load.tcl]
load_scenes $build/6_4_route.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing on the extracted wires differs from the estimates that the tree
# and the repairs went by, mostly in the clock trees: their wire delays come
# out lower, and the trees that were delayed by cells to match clk_rx come
# out late against it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $reports/6_5_eco_before.txt

# scan_en is held by case analysis in every mode, so its tree carries no
# transition that repair would see, while sign-off's electrical check read up
# to 424 ps of slew on it against 320. Its tree is repaired with the constant
# taken off, and the constant put back for the timing repairs.
global_route -start_incremental
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode [lindex $modes 0]
repair_design -case_ports -slew_margin $slew_margin
foreach mode $modes {
  read_constraints [file join [file dirname $::env(FLOW_SDC)] $mode.sdc] -mode $mode
}
set_mode [lindex $modes 0]
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement
global_route -end_incremental

detailed_route -output_drc $reports/6_5_eco_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

save_stage 6_5_eco

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $reports/6_5_eco_timing.txt
report_design_area
