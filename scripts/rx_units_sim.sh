#!/usr/bin/env bash
# usage: scripts/rx_units_sim.sh [TEST...]
# lints the clk_rx units and runs their bench in verilator with several seeds
# and once in the four-state simulator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RBS_BUILD:-$root/build}/rx_units
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(basic random random128 small_buffers buffer_end full_16k starved paused
         throughput throughput128 latency epoch_fast unasked link_drop reset)
fi
seeds="1 2 3"

rm -rf "$out"
mkdir -p "$out"

modules="rbs_rx_path rbs_ingress rbs_queue_state rbs_descriptor_cache rbs_splitter
         rbs_offset_stage rbs_epoch_unit rbs_record_builder rbs_byte_rotator
         rbs_staging_writer rbs_event_count rbs_clock_gate rbs_sync_cell
         rbs_ram_regfile_128x64 rbs_ram_256x128"
for module in $modules; do
  echo "$root/rtl/$module.sv"
done > "$out/rtl.f"
{
  cat "$out/rtl.f"
  echo "$root/tb/macros/fakeregfile_128x64.sv"
  echo "$root/tb/macros/fakeram_256x128.sv"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
} > "$out/design.f"
{
  cat "$out/design.f"
  echo "$root/tests/units/tb_rx_path.sv"
} > "$out/files.f"

passed=0
failed=0

if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$root/scripts/lint_waivers.vlt" \
    -f "$out/design.f" --top-module rbs_rx_path > "$out/lint.log" 2>&1; then
  passed=$((passed + 1))
  echo "lint: PASS"
else
  failed=$((failed + 1))
  grep -E "%(Warning|Error)" "$out/lint.log" | head -20
  echo "lint: FAIL, see $out/lint.log"
fi

if ! verilator --binary --timing --assert -Wall -Wno-ZERODLY -Wno-SPECIFYIGN --timescale 1ns/1ps -j 4 \
    "$root/scripts/lint_waivers.vlt" -f "$out/files.f" --top-module tb_rx_path \
    -Mdir "$out/obj" > "$out/build.log" 2>&1; then
  grep -E "%(Warning|Error)" "$out/build.log" | head -20
  echo "bench build: FAIL, see $out/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

run() {
  local name=$1
  local log=$2
  shift 2
  local status=0
  "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
    echo "$name: $(grep -E '^FIGURE' "$log" | tr '\n' ' ')$(grep '^PASS' "$log")"
  else
    failed=$((failed + 1))
    grep -E "^(ERROR|FAIL)|Assertion|%Error" "$log" | head -10 || tail -5 "$log"
    echo "$name: FAIL, see $log"
  fi
}

for test in "${tests[@]}"; do
  for seed in $seeds; do
    run "$test seed $seed (verilator)" "$out/$test.$seed.log" \
      "$out/obj/Vtb_rx_path" +test="$test" +seed="$seed" +verilator+seed+"$seed"
  done
  run "$test seed 1 (four-state)" "$out/$test.event.log" \
    "$root/tools/simulate.sh" tb_rx_path "$out/files.f" 1 +test="$test" +seed=1
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
