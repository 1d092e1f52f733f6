source [file join [file dirname [info script]] load.tcl]
read_db $build/6_final.odb

# Every layer that the block uses is blocked over its whole area, so the top
# routes around it and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $build/views/$::env(DESIGN).lef
