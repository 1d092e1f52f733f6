#!/usr/bin/env bash
# usage: scripts/memory_gates_sim.sh [--mutant]
# Runs the memory wrappers' clock gate bench (tests/units/tb_memory_gates.sv)
# in the four-state simulator, after a lint in verilator. --mutant runs the
# same bench on a copy of the command queue wrapper whose read clock gate has
# its enable held at 1 (the survivor of sign-off's mutant draw that only power
# shows); it must print FAIL and exit 1.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-normal}
out=${RBS_BUILD:-$root/build}/memory_gates/${mode#--}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

queue=$root/rtl/rbs_ram_regfile_64x64.sv
if [ "$mode" = "--mutant" ]; then
  queue=$out/rbs_ram_regfile_64x64.sv
  perl -0pe 's/(rbs_clock_gate u_rd_gate \(.*?\.enable\s*)\(rd_en\)/$1(1'"'"'b1)/s' \
    "$root/rtl/rbs_ram_regfile_64x64.sv" > "$queue"
  if cmp -s "$queue" "$root/rtl/rbs_ram_regfile_64x64.sv"; then
    echo "FAIL: the mutant could not be made"
    exit 1
  fi
elif [ "$mode" != "normal" ]; then
  echo "usage: $0 [--mutant]"
  exit 2
fi

cat > "$out/files.f" <<LIST
$queue
$root/rtl/rbs_ram_regfile_128x64.sv
$root/rtl/rbs_ram_256x128.sv
$root/rtl/rbs_ram_256x64.sv
$root/rtl/rbs_clock_gate.sv
$root/tb/macros/fakeregfile_64x64.sv
$root/tb/macros/fakeregfile_128x64.sv
$root/tb/macros/fakeram_256x128.sv
$root/tb/macros/fakeram_256x64.sv
$root/tests/units/tb_memory_gates.sv
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
LIST

if [ "$mode" = "normal" ]; then
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps \
      "$root/scripts/lint_waivers.vlt" -f "$out/files.f" --top-module tb_memory_gates > "$out/lint.log" 2>&1; then
    cat "$out/lint.log"
    echo "FAIL: memory gate bench lint"
    exit 1
  fi
fi

status=0
"$root/tools/simulate.sh" tb_memory_gates "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(ERROR|PASS|FAIL)" "$out/sim.log" | head -25 || true

# the mutant must fail like a real fault; exit 2 if its bench did not run at all
if [ "$mode" = "--mutant" ] && ! grep -qE "^(PASS|FAIL)" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  echo "ERROR: the mutant bench did not run"
  exit 2
fi

if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/sim.log"; then
  echo "FAIL: memory gate simulation, see $out/sim.log"
  exit 1
fi
