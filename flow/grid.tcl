source [file join [file dirname [info script]] load.tcl]
load_design $build/1_floorplan.odb

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, M5 and M6 straps, M7 straps up to the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# denser cuts break the V6, V7 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core's M5 and M6 straps run on over the macros and meet their M4
# supply pins; M7 there joins them to the mesh.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach {layer width spacing pitch offset} $macro_straps {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# denser cuts break the V6 and V7 spacing rules
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen

save_stage 2_grid
