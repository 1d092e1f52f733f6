source [file join [file dirname [info script]] load.tcl]
load_scenes $build/6_3_groute.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/6_4_route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

save_stage 6_4_route
