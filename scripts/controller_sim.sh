#!/usr/bin/env bash
# usage: scripts/controller_sim.sh [--mutant]
# --mutant runs the same bench on a copy whose capture enable skips the
# synchronizer; it must print FAIL and exit 1
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-normal}
out=${RBS_BUILD:-$root/build}/controller/${mode#--}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

controller=$root/rtl/rbs_clock_controller.sv
if [ "$mode" = "--mutant" ]; then
  controller=$out/rbs_clock_controller.sv
  perl -0pe 's/rbs_sync_cell u_trigger_sync \(.*?\);/assign trigger_seen = test_mode && !scan_en;/s' \
    "$root/rtl/rbs_clock_controller.sv" > "$controller"
  if cmp -s "$controller" "$root/rtl/rbs_clock_controller.sv"; then
    echo "FAIL: the mutant could not be made"
    exit 1
  fi
elif [ "$mode" != "normal" ]; then
  echo "usage: $0 [--mutant]"
  exit 2
fi

cat > "$out/files.f" <<LIST
$controller
$root/rtl/rbs_clock_gate.sv
$root/rtl/rbs_sync_cell.sv
$root/tests/controller/tb_clock_controller.sv
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
LIST

# lint the real design only, since signoff also runs benches in verilator
if [ "$mode" = "normal" ]; then
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps \
      "$root/scripts/lint_waivers.vlt" -f "$out/files.f" --top-module tb_clock_controller > "$out/lint.log" 2>&1; then
    cat "$out/lint.log"
    echo "FAIL: clock controller lint"
    exit 1
  fi
fi

status=0
"$root/tools/simulate.sh" tb_clock_controller "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(ERROR|PASS|FAIL)" "$out/sim.log" | head -25 || true

# the mutant must fail like a real fault; exit 2 if its bench did not run at all
if [ "$mode" = "--mutant" ] && ! grep -qE "^(PASS|FAIL)" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  echo "ERROR: the mutant bench did not run"
  exit 2
fi

if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/sim.log"; then
  echo "FAIL: clock controller simulation, see $out/sim.log"
  exit 1
fi
