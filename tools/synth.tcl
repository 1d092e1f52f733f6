set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# registers keep their names and polarity, so equivalence and the rtl check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(RESET_PORTS)

read_rtl -top $top -parameter EPOCH_ENTRIES=$::env(EPOCH_ENTRIES) {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $reports/stages

write_netlist $out
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
report_estimate > $reports/estimate.txt
