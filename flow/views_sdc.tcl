source [file join [file dirname [info script]] load.tcl]
set mode $::env(VIEW_MODE)
set design $::env(DESIGN)
set views $build/views

foreach lib $::env(LIBS_FAST) {
  if {$lib ni $::env(LIBS_SLOW)} { read_liberty $lib }
}
read_db $build/6_final.odb

# The port delays count from the mean clock arrival of the extracted layout
# at both corners, and are written out with the register that stands for it.
foreach corner {slow fast} {
  read_spef -name $corner $views/${design}_$corner.spef
}
set_mode $mode
define_scene ${mode}_slow -mode $mode -liberty $::env(LIBS_SLOW) -spef slow
define_scene ${mode}_fast -mode $mode -liberty $::env(LIBS_FAST) -spef fast
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc -mode $mode

# The driving cells come out bound to the slow corner's library, which a
# session of the fast corner lacks, so the binding is taken off.
set sdc $views/${design}_$::env(VIEW_NAME).sdc
write_sdc -mode $mode $sdc
set channel [open $sdc]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
