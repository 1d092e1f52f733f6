source [file join [file dirname [info script]] load.tcl]
load_scenes $build/6_5_eco.odb

set block [ord::get_db_block]

# The keep-outs over the macro pin edges only steered the router. They are
# taken out now, since the M5 supply straps that cross them would read as
# shorts against them.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $pin_keepout_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Fill every gap in the rows. Decap cells are left out, since laid in after
# routing they can break the spacing to wires already there.
filler_placement $filler_masters
global_connect
check_placement

# markers of the router's own checker
drt::check_drc -output_file $reports/6_final_drc.rpt

save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $build/6_final.v

# Extraction drops the router's patches, so it comes after the database and
# the DEF are written.
extract_wires 6_final
report_scenes $reports/6_final_timing.txt
report_design_area
report_cell_usage > $reports/6_final_cells.txt
