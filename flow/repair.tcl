source [file join [file dirname [info script]] load.tcl]
load_scenes $build/6_1_restitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_scenes $reports/6_2_repair_before.txt

repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_scenes $reports/6_2_repair_timing.txt
report_design_area
report_cell_usage > $reports/6_2_repair_cells.txt

save_stage 6_2_repair
