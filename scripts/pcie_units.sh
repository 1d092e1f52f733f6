#!/usr/bin/env bash
# usage: scripts/pcie_units.sh [BENCH...]
# lints the clk_pcie units and runs their unit benches in the four-state
# simulator and in verilator; the orderer and path benches also run at the
# smallest and largest EPOCH_ENTRIES
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RBS_BUILD:-$root/build}/pcie_units
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(passthrough staging_buffer completion_orderer pcie_path)
fi

passthrough_files="rbs_passthrough rbs_pipe_stage"
staging_buffer_files="rbs_staging_buffer rbs_sync_cell rbs_clock_gate rbs_ram_regfile_128x64"
completion_orderer_files="rbs_completion_orderer rbs_event_count rbs_sync_cell rbs_clock_gate rbs_ram_256x64"
pcie_path_files="rbs_pcie_path rbs_staging_buffer rbs_command_queue rbs_write_issuer rbs_completion_orderer
  rbs_gray_fifo rbs_sync_cell rbs_clock_gate rbs_ram_regfile_128x64 rbs_ram_regfile_64x64 rbs_ram_256x64
  rbs_event_count"

passthrough_sizes="-"
staging_buffer_sizes="-"
completion_orderer_sizes="16 48"
pcie_path_sizes="32 16 48"

mkdir -p "$out"
passed=0
failed=0

# the design itself is held to every lint warning
lint=$out/lint.log
if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$root/scripts/lint_waivers.vlt" \
    $(for module in $pcie_path_files rbs_passthrough rbs_pipe_stage; do echo "$root/rtl/$module.sv"; done) \
    "$root"/tb/macros/*.sv "$cells" --top-module rbs_pcie_path > "$lint" 2>&1 \
  && verilator --lint-only -Wall "$root/rtl/rbs_passthrough.sv" "$root/rtl/rbs_pipe_stage.sv" \
    --top-module rbs_passthrough >> "$lint" 2>&1; then
  passed=$((passed + 1))
  echo "lint: clean"
else
  failed=$((failed + 1))
  grep -E "%(Warning|Error)" "$lint" | head -10 || true
  echo "lint: FAIL, see $lint"
fi

for bench in "${benches[@]}"; do
  modules_var=${bench}_files
  sizes_var=${bench}_sizes
  if [ -z "${!modules_var:-}" ]; then
    echo "unknown bench $bench"
    exit 2
  fi
  work=$out/$bench
  rm -rf "$work"
  mkdir -p "$work"
  for module in ${!modules_var}; do
    echo "$root/rtl/$module.sv"
  done > "$work/files.f"
  ls "$root"/tb/macros/*.sv >> "$work/files.f"
  echo "$cells" >> "$work/files.f"
  echo "$root/tests/units/tb_$bench.sv" >> "$work/files.f"

  for size in ${!sizes_var}; do
    option=()
    name=$bench
    if [ "$size" != "-" ]; then
      option=(-GN="$size")
      name=$bench/$size
    fi
    for simulator in event verilator; do
      # the four-state run takes the first size only
      if [ $simulator = event ] && [ "$size" != "$(echo ${!sizes_var} | cut -d' ' -f1)" ]; then
        continue
      fi
      log=$work/$simulator-$size.log
      status=0
      if [ $simulator = event ]; then
        "$root/tools/simulate.sh" "tb_$bench" "$work/files.f" > "$log" 2>&1 || status=$?
      else
        { verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --timescale 1ns/1ps -j 4 "${option[@]}" -f "$work/files.f" --top-module "tb_$bench" \
            -Mdir "$work/obj-$size" && "$work/obj-$size/Vtb_$bench" +verilator+seed+1; } > "$log" 2>&1 || status=$?
      fi
      if [ $status -eq 0 ] && grep -q "^PASS tb_" "$log"; then
        passed=$((passed + 1))
        echo "$name ($simulator): $(grep '^PASS tb_' "$log")"
      else
        failed=$((failed + 1))
        grep -E "^(ERROR|FAIL)|Error|Assertion" "$log" | head -10 || true
        echo "$name ($simulator): FAIL, see $log"
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
