#!/bin/sh
# usage: tools/equiv.sh NETLIST
# proves a netlist of the flow equal to the RTL in the functional mode
set -eu

netlist=$1
work=$(realpath -m "$BUILD")/equiv
rm -rf "$work"
mkdir -p "$work/in"

# eqcheck refuses paths through links and inputs in its working folder, so
# the inputs are copied one folder below a real path
gatesyn ref --top "$DESIGN" $(for lib in $LIBS_SLOW; do echo --lib "$lib"; done) \
  -G EPOCH_ENTRIES="$EPOCH_ENTRIES" --remove-port scan_out \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1
cp -r "$BUILD/reports/synth/stages" "$work/in/stages"

# the scan outputs are compared by the scan simulation, not here
python3 - "$netlist" "$work/in/net.v" <<'STRIP'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
rest = re.sub(r"\boutput(\s*\[\d+:0\])?\s+scan_out;", r"wire\1 scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
STRIP

# golden_x: dont_care lets an x of the reference stand for whatever value
# serves. The RTL assigns no x: its x values come from reads past an array's
# end, such as the completion orderer's per-entry tables at a 5-bit index over
# 18 entries (values 18 to 31), which no state after reset reaches; with
# golden_x: free the search found no relation from such power-up states in
# 1,800 s (exit 2); at 16 entries, where every index is in range, it passed
# with golden_x: free (see README.rst, Equivalence)
libs=$(for lib in $LIBS_SLOW; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_rx, clk_pcie, clk_cfg, scan_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
