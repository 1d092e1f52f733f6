#!/usr/bin/env bash
# usage: scripts/units_sim.sh [BENCH...]
# runs the link, configuration and crossing reset unit benches in the
# four-state simulator and in verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RBS_BUILD:-$root/build}/units
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(link config crossings)
fi

link_files="rbs_link_leader rbs_link_follower rbs_gray_fifo rbs_reset_sync rbs_sync_cell"
config_files="rbs_config rbs_event_total rbs_config_copy rbs_event_count rbs_reset_sync rbs_sync_cell"
crossings_files="rbs_link_leader rbs_link_follower rbs_command_queue rbs_staging_buffer rbs_completion_orderer
  rbs_gray_fifo rbs_event_count rbs_reset_sync rbs_sync_cell rbs_clock_gate rbs_ram_regfile_64x64
  rbs_ram_regfile_128x64 rbs_ram_256x64"

# macro models and the clock gate cell
crossings_extra="$root/tb/macros/fakeregfile_64x64.sv $root/tb/macros/fakeregfile_128x64.sv
  $root/tb/macros/fakeram_256x64.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# the clk_pcie units and this bench are linted by pcie_units.sh, not here
crossings_warnings="-Wno-fatal -Wno-lint -Wno-style"

passed=0
failed=0
for bench in "${benches[@]}"; do
  modules_var=${bench}_files
  if [ -z "${!modules_var:-}" ]; then
    echo "unknown bench $bench"
    exit 2
  fi
  work=$out/$bench
  rm -rf "$work"
  mkdir -p "$work"
  extra_var=${bench}_extra
  warnings_var=${bench}_warnings
  for module in ${!modules_var}; do
    echo "$root/rtl/$module.sv"
  done > "$work/files.f"
  for file in ${!extra_var:-}; do
    echo "$file"
  done >> "$work/files.f"
  # the reset synchronizer selects with a kit cell
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" >> "$work/files.f"
  echo "$root/tests/units/tb_$bench.sv" >> "$work/files.f"

  for simulator in event verilator; do
    log=$work/$simulator.log
    status=0
    if [ $simulator = event ]; then
      "$root/tools/simulate.sh" "tb_$bench" "$work/files.f" > "$log" 2>&1 || status=$?
    else
      { verilator --binary --timing --assert -Wall ${!warnings_var:-} -Wno-ZERODLY -Wno-SPECIFYIGN --timescale 1ns/1ps -j 4 \
          "$root/scripts/lint_waivers.vlt" -f "$work/files.f" --top-module "tb_$bench" \
          -Mdir "$work/obj" && "$work/obj/Vtb_$bench" +verilator+seed+1; } > "$log" 2>&1 || status=$?
    fi
    if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
      passed=$((passed + 1))
      echo "$bench ($simulator): $(grep '^PASS' "$log")"
    else
      failed=$((failed + 1))
      grep -E "^(ERROR|FAIL)|Error|Assertion" "$log" | head -10 || tail -5 "$log"
      echo "$bench ($simulator): FAIL, see $log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
